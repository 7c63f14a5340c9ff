// Registers of the central partition on the configuration bus.
module qm_central_registers
  import qm_pkg::*;
#(
  parameter int BACKLOG_BITS = 12,
  parameter int THRESHOLD_BITS = 10
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      cfg_valid,
  input  logic                                      cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]               cfg_address,
  input  logic [31:0]                               cfg_wdata,
  output logic                                      cfg_ack,
  output logic [31:0]                               cfg_rdata,
  input  logic [PORTS-1:0]                          notifications,
  input  logic [OUTPUTS-1:0]                        discarded_flits,
  input  logic [OUTPUTS-1:0]                        flits_out,
  input  logic [EGRESS_PORTS-1:0]                   root,
  input  logic [EGRESS_PORTS-1:0][BACKLOG_BITS-1:0] backlog,
  output logic                                      detection_enable,
  output logic [THRESHOLD_BITS-1:0]                 output_threshold
);

  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = THRESHOLD_BITS'(64);

  // REQUEST CAPTURE
  logic                        request_valid;
  logic                        request_write;
  logic [CFG_ADDRESS_BITS-1:0] request_address;
  logic [THRESHOLD_BITS-1:0]   request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_address <= cfg_address;
      request_wdata <= cfg_wdata[THRESHOLD_BITS-1:0];
    end
  end

  // DECODE
  logic write_control;
  logic write_threshold;
  logic clear_notifications;
  logic clear_discarded;
  logic [OUTPUTS-1:0] clear_flits_out;

  always_comb begin
    logic write_strobe;
    write_strobe = request_valid & request_write;
    write_control = write_strobe & (request_address == CENTRAL_CONTROL);
    write_threshold = write_strobe & (request_address == CENTRAL_OUTPUT_THRESHOLD);
    clear_notifications = write_strobe & (request_address == CENTRAL_NOTIFICATIONS);
    clear_discarded = write_strobe & (request_address == CENTRAL_DISCARDED_FLITS);
    for (int o = 0; o < OUTPUTS; o++) begin
      clear_flits_out[o] = write_strobe & (request_address == CENTRAL_FLITS_OUT + 8'(o));
    end
  end

  // CONTROL AND THRESHOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detection_enable <= 1'b1;
      output_threshold <= THRESHOLD_RESET;
    end else begin
      if (write_control) begin
        detection_enable <= request_wdata[0];
      end
      if (write_threshold) begin
        output_threshold <= request_wdata;
      end
    end
  end

  // COUNTERS
  // Split each counter into halves and take the carry into the high half from the low three bits and an
  // all-ones flag of the rest, so that no carry runs through the low half.
  localparam int COUNTERS = 2 + OUTPUTS;
  localparam int HALF_BITS = 16;

  logic [COUNTERS-1:0][2:0]           events;
  logic [COUNTERS-1:0]                clear;
  logic [COUNTERS-1:0][HALF_BITS-1:0] count_low;
  logic [COUNTERS-1:0][HALF_BITS-1:0] count_high;
  logic [COUNTERS-1:0]                carry;
  logic [COUNTERS-1:0][3:0]           low_sum;
  logic [2:0]                         notification_events;
  logic [2:0]                         discarded_events;
  logic [6:0]                         root_count;
  logic [1:0][5:0]                    root_half;

  always_comb begin
    events[0] = notification_events;
    events[1] = discarded_events;
    clear[0] = clear_notifications;
    clear[1] = clear_discarded;
    for (int o = 0; o < OUTPUTS; o++) begin
      events[2+o] = 3'(flits_out[o]);
      clear[2+o] = clear_flits_out[o];
    end
    for (int c = 0; c < COUNTERS; c++) begin
      low_sum[c] = {1'b0, count_low[c][2:0]} + {1'b0, events[c]};
      carry[c] = low_sum[c][3] & (&count_low[c][HALF_BITS-1:3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notification_events <= '0;
      discarded_events <= '0;
      root_count <= '0;
      root_half <= '0;
      count_low <= '0;
      count_high <= '0;
    end else begin
      notification_events <= 3'(notifications[0]) + 3'(notifications[1]) + 3'(notifications[2])
                           + 3'(notifications[3]);
      discarded_events <= 3'(discarded_flits[0]) + 3'(discarded_flits[1]) + 3'(discarded_flits[2])
                        + 3'(discarded_flits[3]);
      for (int h = 0; h < 2; h++) begin
        logic [5:0] total;
        total = '0;
        for (int e = 0; e < EGRESS_PORTS / 2; e++) begin
          total = total + 6'(root[h * EGRESS_PORTS / 2 + e]);
        end
        root_half[h] <= total;
      end
      root_count <= 7'(root_half[0]) + 7'(root_half[1]);
      for (int c = 0; c < COUNTERS; c++) begin
        if (clear[c]) begin
          count_low[c] <= '0;
          count_high[c] <= '0;
        end else begin
          count_low[c] <= count_low[c] + HALF_BITS'(events[c]);
          count_high[c] <= count_high[c] + HALF_BITS'(carry[c]);
        end
      end
    end
  end

  // READ
  logic [31:0] read_data;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;

  always_comb begin
    counter_index = 3'd2 + 3'(request_address[1:0]);
    if (request_address == CENTRAL_NOTIFICATIONS) begin
      counter_index = 3'd0;
    end else if (request_address == CENTRAL_DISCARDED_FLITS) begin
      counter_index = 3'd1;
    end
    counter_value = {count_high[counter_index], count_low[counter_index]};
    read_data = '0;
    if (request_address[7:6] == 2'b01) begin
      read_data = 32'(backlog[request_address[5:0]]);
    end else if (request_address[7:2] == CENTRAL_FLITS_OUT[7:2]) begin
      read_data = counter_value;
    end else begin
      case (request_address)
        CENTRAL_CONTROL: read_data = 32'(detection_enable);
        CENTRAL_OUTPUT_THRESHOLD: read_data = 32'(output_threshold);
        CENTRAL_ROOTS: read_data = 32'(root_count);
        CENTRAL_NOTIFICATIONS: read_data = counter_value;
        CENTRAL_DISCARDED_FLITS: read_data = counter_value;
        default: read_data = '0;
      endcase
    end
  end

  // The read data is registered once inside and once at the boundary, so the acknowledge comes a cycle
  // later than the decode.
  logic        read_valid;
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data_q <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_valid <= request_valid;
      read_data_q <= (request_valid && !request_write) ? read_data : '0;
      cfg_ack <= read_valid;
      cfg_rdata <= read_data_q;
    end
  end

endmodule
