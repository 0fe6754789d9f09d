// Report output queue

module slsd_rpt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_ready,
  output logic        accepted,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready
);

  localparam int DEPTH = 4;

  // Entry 0 is the head and drives the port, so the data leave from flops.
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       valid_above;
  logic [DEPTH-1:0]       first_free;
  logic [DEPTH-1:0]       last_used;
  logic [DEPTH-1:0]       write_select;
  logic                   pop;
  logic                   write;

  assign pop = entry_valid[0] & rpt_ready;
  assign push_ready = ~entry_valid[DEPTH-1];
  assign write = push & push_ready;

  // find the slot of an incoming report
  assign valid_above = {1'b0, entry_valid[DEPTH-1:1]};
  assign first_free = ~entry_valid & {entry_valid[DEPTH-2:0], 1'b1};
  assign last_used = entry_valid & ~valid_above;
  assign write_select = pop ? last_used : first_free;

  // shift towards the head on a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_select[i]) begin
        entry_valid[i] <= 1'b1;
        entry_data[i] <= push_data;
      end else if (pop) begin
        entry_valid[i] <= valid_above[i];
        if (i < DEPTH - 1) begin
          entry_data[i] <= entry_data[(i+1)%DEPTH];
        end
      end
    end
    if (!rst_n) begin
      entry_valid <= '0;
    end
  end

  // flag the acceptance a cycle after the handshake
  always_ff @(posedge clk) begin
    accepted <= pop & rst_n;
  end

  assign rpt_data = entry_data[0];
  assign rpt_valid = entry_valid[0];

endmodule
