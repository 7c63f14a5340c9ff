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
  input  logic [2:0]                                dropped_messages,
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
  logic clear_dropped;
  logic [OUTPUTS-1:0] clear_flits_out;

  always_comb begin
    logic write_strobe;
    write_strobe = request_valid & request_write;
    write_control = write_strobe & (request_address == CENTRAL_CONTROL);
    write_threshold = write_strobe & (request_address == CENTRAL_OUTPUT_THRESHOLD);
    clear_notifications = write_strobe & (request_address == CENTRAL_NOTIFICATIONS);
    clear_dropped = write_strobe & (request_address == CENTRAL_DROPPED_MESSAGES);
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
  logic [31:0]                     notification_count;
  logic [31:0]                     dropped_count;
  logic [2:0]                      dropped_events;
  logic [OUTPUTS-1:0][31:0]        flits_out_count;
  logic [6:0]                      root_count;
  logic [2:0]                      notification_events;
  logic [6:0]                      root_total;

  always_comb begin
    notification_events = '0;
    for (int p = 0; p < PORTS; p++) begin
      notification_events = notification_events + 3'(notifications[p]);
    end
    root_total = '0;
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      root_total = root_total + 7'(root[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notification_count <= '0;
      dropped_count <= '0;
      dropped_events <= '0;
      flits_out_count <= '0;
      root_count <= '0;
    end else begin
      if (clear_notifications) begin
        notification_count <= '0;
      end else begin
        notification_count <= notification_count + 32'(notification_events);
      end
      dropped_events <= dropped_messages;
      if (clear_dropped) begin
        dropped_count <= '0;
      end else begin
        dropped_count <= dropped_count + 32'(dropped_events);
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        if (clear_flits_out[o]) begin
          flits_out_count[o] <= '0;
        end else begin
          flits_out_count[o] <= flits_out_count[o] + 32'(flits_out[o]);
        end
      end
      root_count <= root_total;
    end
  end

  // READ
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (request_address[7:6] == 2'b01) begin
      read_data = 32'(backlog[request_address[5:0]]);
    end else if (request_address[7:2] == CENTRAL_FLITS_OUT[7:2]) begin
      read_data = flits_out_count[request_address[1:0]];
    end else begin
      case (request_address)
        CENTRAL_CONTROL: read_data = 32'(detection_enable);
        CENTRAL_OUTPUT_THRESHOLD: read_data = 32'(output_threshold);
        CENTRAL_ROOTS: read_data = 32'(root_count);
        CENTRAL_NOTIFICATIONS: read_data = notification_count;
        CENTRAL_DROPPED_MESSAGES: read_data = dropped_count;
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_data : '0;
    end
  end

endmodule
