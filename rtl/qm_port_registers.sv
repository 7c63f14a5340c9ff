// Registers of a port on the configuration bus.
module qm_port_registers
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // REGISTER BUS
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]   cfg_address,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,

  // SETTINGS
  output logic                          isolation_enable,
  output logic                          detection_enable,
  output logic [9:0]                    input_threshold,
  output logic [9:0]                    propagate_threshold,
  output logic [9:0]                    xoff_level,
  output logic [9:0]                    xon_level,
  output logic [15:0]                   release_time,

  // EVENTS AND STATUS
  input  logic                          event_flit_in,
  input  logic                          event_flit_out,
  input  logic                          event_drop,
  input  logic                          event_dropped_notify,
  input  logic                          event_allocation,
  input  logic                          event_release,
  input  logic                          event_closed,
  input  logic [ISO_QUEUES-1:0]         active_queues
);

  localparam int COUNTERS = 7;
  localparam int OCCUPANCY_BITS = 10;

  // BUS INPUT REGISTERS
  logic                        valid_q;
  logic                        write_q;
  logic [CFG_ADDRESS_BITS-1:0] address_q;
  logic [31:0]                 wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      valid_q <= cfg_valid;
      write_q <= cfg_write;
      address_q <= cfg_address;
      wdata_q <= cfg_wdata;
    end
  end

  // SETTINGS
  logic do_write;

  assign do_write = valid_q && write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolation_enable <= 1'b1;
      detection_enable <= 1'b1;
      input_threshold <= 10'd64;
      propagate_threshold <= 10'd48;
      xoff_level <= 10'd80;
      xon_level <= 10'd32;
      release_time <= 16'd256;
    end else if (do_write) begin
      case (address_q)
        PORT_CONTROL: begin
          isolation_enable <= wdata_q[0];
          detection_enable <= wdata_q[1];
        end
        PORT_INPUT_THRESHOLD: input_threshold <= wdata_q[9:0];
        PORT_PROPAGATE_THRESHOLD: propagate_threshold <= wdata_q[9:0];
        PORT_XOFF_LEVEL: xoff_level <= wdata_q[9:0];
        PORT_XON_LEVEL: xon_level <= wdata_q[9:0];
        PORT_RELEASE_TIME: release_time <= wdata_q[15:0];
        default: ;
      endcase
    end
  end

  // COUNTERS
  // A write of any value clears a counter and loses an event of the same cycle. The upper half
  // of a counter steps when the lower one is all ones.
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] events;
  logic [7:0]          counter_index [COUNTERS];

  assign events = {event_closed, event_release, event_allocation, event_dropped_notify, event_drop, event_flit_out,
                   event_flit_in};
  assign counter_index = '{PORT_FLITS_IN, PORT_FLITS_OUT, PORT_DROPPED_BODY, PORT_DROPPED_NOTIFY, PORT_ALLOCATIONS,
                           PORT_RELEASES, PORT_CLOSED_PACKETS};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (do_write && address_q == counter_index[c]) begin
          counter[c] <= '0;
        end else if (events[c]) begin
          counter[c][15:0] <= counter[c][15:0] + 1'b1;
          if (&counter[c][15:0]) begin
            counter[c][31:16] <= counter[c][31:16] + 1'b1;
          end
        end
      end
    end
  end

  // OCCUPANCY
  logic [OCCUPANCY_BITS-1:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + OCCUPANCY_BITS'(event_flit_in) - OCCUPANCY_BITS'(event_flit_out);
    end
  end

  // READ AND ACKNOWLEDGE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_q)
      PORT_CONTROL: read_value = {30'b0, detection_enable, isolation_enable};
      PORT_INPUT_THRESHOLD: read_value = {22'b0, input_threshold};
      PORT_PROPAGATE_THRESHOLD: read_value = {22'b0, propagate_threshold};
      PORT_XOFF_LEVEL: read_value = {22'b0, xoff_level};
      PORT_XON_LEVEL: read_value = {22'b0, xon_level};
      PORT_RELEASE_TIME: read_value = {16'b0, release_time};
      PORT_FLITS_IN: read_value = counter[0];
      PORT_FLITS_OUT: read_value = counter[1];
      PORT_DROPPED_BODY: read_value = counter[2];
      PORT_DROPPED_NOTIFY: read_value = counter[3];
      PORT_ALLOCATIONS: read_value = counter[4];
      PORT_RELEASES: read_value = counter[5];
      PORT_ACTIVE_QUEUES: read_value = 32'(active_queues);
      PORT_OCCUPANCY: read_value = 32'(occupancy);
      PORT_CLOSED_PACKETS: read_value = counter[6];
      default: read_value = '0;
    endcase
  end

  // The read data register holds the complement, because the kit's flops have an inverted output only.
  logic [31:0] rdata_n;

  assign cfg_rdata = ~rdata_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      rdata_n <= '1;
    end else begin
      cfg_ack <= valid_q;
      rdata_n <= (valid_q && !write_q) ? ~read_value : '1;
    end
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // Start the checks after seven cycles of reset, because a random start can
  // hold the registered reset low for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == '1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (occupancy <= OCCUPANCY_BITS'(BANKS * BANK_SLOTS))
        else $error("port holds %0d flits, more than its slots", occupancy);
    end
  end
`endif

endmodule
