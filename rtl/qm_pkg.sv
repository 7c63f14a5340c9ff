// Shared definitions of the queue manager.
package qm_pkg;

  // LINK AND FLIT
  localparam int FLIT_BITS = 256;
  localparam int VCS = 4;
  localparam int VC_BITS = 2;
  localparam int PORTS = 4;
  localparam int OUTPUTS = 4;
  localparam int MAX_PACKET = 16;
  localparam int LENGTH_BITS = 4;         // packet length minus one
  localparam int VC_ALLOTMENT = 112;      // credits per VC on a receive link, 448 of the 512 slots
  localparam int TX_CREDIT_BITS = 8;      // credit count per output and VC

  // ROUTE
  localparam int EGRESS_PORTS = 64;
  localparam int HOP_BITS = 6;
  localparam int ROUTE_HOPS = 8;
  localparam int POINTER_BITS = 3;
  localparam int KEY_HOPS = 3;
  localparam int KEY_BITS = KEY_HOPS * HOP_BITS;

  // head flit header, in data[63:0]
  localparam int HEADER_LENGTH_LSB = 0;   // length minus one, 4 bits
  localparam int HEADER_POINTER_LSB = 4;  // turn pointer, 3 bits
  localparam int HEADER_HOPS_LSB = 8;     // hop k at 8 + 6k, k = 0..7

  // MEMORY
  localparam int BANKS = 2;
  localparam int BANK_SLOTS = 256;
  localparam int ADDRESS_BITS = 8;
  localparam int LINK_BITS = 32;
  localparam int QUEUE_COUNT_BITS = 7;    // select and dequeue counts, which wrap, of at most VC_ALLOTMENT flits
  localparam int UNREQUESTED_BITS = 7;    // packets of a queue not yet requested, at most the allotment plus a FIFO

  // MESSAGES
  localparam int MSG_BITS = 64;
  localparam int MSG_KIND_LSB = 60;       // 4 bits
  localparam int MSG_TARGET_LSB = 58;     // 2 bits, port of this tile (tile output side only)
  localparam int MSG_QUEUE_LSB = 53;      // 5 bits, sender's isolation queue
  localparam int MSG_HOPS_LSB = 51;       // 2 bits, key length in hops
  localparam int MSG_KEY_LSB = 33;        // 18 bits, hop 0 in the top six bits
  localparam int MSG_EGRESS_LSB = 27;     // 6 bits, egress port the message came back through
  localparam int MSG_VC_LSB = 25;         // 2 bits, VC of the isolated flows

  localparam logic [3:0] MSG_NONE = 4'd0;
  localparam logic [3:0] MSG_ISOLATION = 4'd1;
  localparam logic [3:0] MSG_RELEASE = 4'd2;
  localparam logic [3:0] MSG_XOFF = 4'd3;
  localparam logic [3:0] MSG_XON = 4'd4;
  localparam logic [3:0] MSG_DOWN_RESET = 4'd8;   // router to ports only, egress bits [5:4] name the output

  // notification answers to the central partition
  localparam logic [1:0] ANSWER_ALLOCATED = 2'd0;
  localparam logic [1:0] ANSWER_PRESENT = 2'd1;
  localparam logic [1:0] ANSWER_DROPPED = 2'd2;

  // REGISTER PORT
  localparam int CFG_ADDRESS_BITS = 8;
  localparam logic [3:0] TARGET_CENTRAL = 4'd4;
  localparam logic [3:0] TARGET_TOP = 4'd5;

  // port registers
  localparam logic [7:0] PORT_CONTROL = 8'h00;
  localparam logic [7:0] PORT_INPUT_THRESHOLD = 8'h01;
  localparam logic [7:0] PORT_PROPAGATE_THRESHOLD = 8'h02;
  localparam logic [7:0] PORT_XOFF_LEVEL = 8'h03;
  localparam logic [7:0] PORT_XON_LEVEL = 8'h04;
  localparam logic [7:0] PORT_RELEASE_TIME = 8'h05;
  localparam logic [7:0] PORT_FLITS_IN = 8'h10;
  localparam logic [7:0] PORT_FLITS_OUT = 8'h11;
  localparam logic [7:0] PORT_DROPPED_BODY = 8'h12;
  localparam logic [7:0] PORT_DROPPED_NOTIFY = 8'h13;
  localparam logic [7:0] PORT_ALLOCATIONS = 8'h14;
  localparam logic [7:0] PORT_RELEASES = 8'h15;
  localparam logic [7:0] PORT_ACTIVE_QUEUES = 8'h16;
  localparam logic [7:0] PORT_OCCUPANCY = 8'h17;
  localparam logic [7:0] PORT_CLOSED_PACKETS = 8'h18;

  // central registers
  localparam logic [7:0] CENTRAL_CONTROL = 8'h00;
  localparam logic [7:0] CENTRAL_OUTPUT_THRESHOLD = 8'h01;
  localparam logic [7:0] CENTRAL_ROOTS = 8'h10;
  localparam logic [7:0] CENTRAL_NOTIFICATIONS = 8'h11;
  localparam logic [7:0] CENTRAL_DISCARDED_FLITS = 8'h12;
  localparam logic [7:0] CENTRAL_FLITS_OUT = 8'h14;   // 0x14 .. 0x17, one per output
  localparam logic [7:0] CENTRAL_BACKLOG = 8'h40;     // 0x40 .. 0x7f, one per egress port

  // top registers
  localparam logic [7:0] TOP_IDENTITY = 8'h00;
  localparam logic [7:0] TOP_SCRATCH = 8'h01;
  localparam logic [31:0] IDENTITY_VALUE = 32'h5143_0100;

  // SCAN
  localparam int PORT_SCAN_CHAINS = 2;
  localparam int CENTRAL_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + CENTRAL_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
