// Request descriptors from the scheduler, slot credits, and the fabric request register.
module ssb_request_issue (
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        core_reset,
  input  logic        mem_reset,
  input  logic        core_port_enable,  // rst_core_n
  input  logic        mem_port_enable,   // rst_mem_n
  input  logic        scan_en,

  input  logic        sreq_valid,
  output logic        sreq_ready,
  input  logic [25:0] sreq_addr,
  input  logic        credit_return,     // both rows of the oldest slot have left the queue

  input  logic        entry_free,
  input  logic [5:0]  free_tag,
  output logic        allocate,
  output logic [25:0] allocate_addr,
  output logic [6:0]  allocate_slot,     // next slot in order, with lap bit
  output logic        request_held,      // the request register waits for the fabric

  output logic        fab_req_valid,
  input  logic        fab_req_ready,
  output logic [25:0] fab_req_addr,
  output logic [5:0]  fab_req_tag
);

  localparam int SLOTS = 64;
  localparam int QUEUE_DEPTH = 4;

  // CORE SIDE: CREDITS AND QUEUE WRITE

  logic [6:0]  credit_q;
  logic        ready_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic        accept;
  logic [6:0]  credit_next;
  logic [2:0]  write_ptr_next;
  logic [2:0]  used_next;

  assign sreq_ready = ready_q && core_port_enable;
  assign accept = sreq_valid && sreq_ready;

  assign credit_next = credit_q - 7'(accept) + 7'(credit_return);
  assign write_ptr_next = write_ptr_q + 3'(accept);

  // The read pointer is taken before this edge, so a pop on the same edge is
  // seen one cycle later. That only delays the ready.
  assign used_next = write_ptr_next - read_ptr_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_q <= 7'(SLOTS);
      ready_q <= 1'b0;
      write_ptr_q <= '0;
    end else begin
      credit_q <= credit_next;
      ready_q <= (credit_next != '0) && (used_next != 3'(QUEUE_DEPTH));
      write_ptr_q <= write_ptr_next;
    end
  end

  // Queue entries
  logic [25:0] queue_addr [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic entry_clk;

    ssb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (accept && write_ptr_q[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [25:0] addr_q;

    always_ff @(posedge entry_clk) addr_q <= sreq_addr;

    assign queue_addr[i] = addr_q;
  end

  // MEMORY SIDE: POP AND ALLOCATE

  logic       request_valid_q;
  logic [6:0] slot_q;

  // A new request is taken only into an empty request register, which gives
  // one request every two clk_mem cycles: the rate of the return port.
  assign allocate = (write_ptr_q != read_ptr_q) && entry_free && !request_valid_q;
  assign allocate_addr = queue_addr[read_ptr_q[1:0]];
  assign allocate_slot = slot_q;

  assign fab_req_valid = request_valid_q && mem_port_enable;
  assign request_held = request_valid_q;

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      read_ptr_q <= '0;
      slot_q <= '0;
      request_valid_q <= 1'b0;
    end else begin
      if (allocate) begin
        read_ptr_q <= read_ptr_q + 3'd1;
        slot_q <= slot_q + 7'd1;
      end
      request_valid_q <= allocate || (request_valid_q && !(fab_req_valid && fab_req_ready));
    end
  end

  // Request register
  logic request_clk;

  ssb_clock_gate u_request_gate (
    .clk         (clk_mem),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    fab_req_addr <= allocate_addr;
    fab_req_tag <= free_tag;
  end

endmodule
