// Retirement schedule of fabric results
// Slot k holds the write that completes at the k-th edge from the start of
// the current cycle, so the schedule shifts down by one slot every cycle.
// A dispatch of latency L enters slot L-1 at the edge that ends its cycle.
// Slots 3, 2 and 1 drive the result row, the writeback capture and the
// register-file write, and a busy bit per class is kept ready in a flop.
module ixf_schedule
  import ixf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dispatch,
  input  logic [3:0]              dispatch_rd,
  input  logic [1:0]              dispatch_class,
  input  logic [4*CLASS_BITS-1:0] class_desc,

  output logic [3:0]              class_busy,
  output logic                    result_valid,
  output logic [1:0]              result_class,
  output logic                    select_valid,
  output logic                    write_valid,
  output logic [3:0]              write_rd
);

  // slot 63 is never written because the longest latency enters slot 62
  localparam int LAST_SLOT = 62;

  logic [LATENCY_BITS-1:0] class_latency [4];
  logic [LATENCY_BITS-1:0] dispatch_latency;
  logic [LATENCY_BITS-1:0] dispatch_slot;
  logic [LAST_SLOT:1]      slot_valid;
  logic [3:0]              slot_rd [1:LAST_SLOT];
  logic [1:0]              slot_class [1:LAST_SLOT];
  logic [LAST_SLOT+2:0]    padded_valid;

  for (genvar c = 0; c < 4; c++) begin : gen_class
    assign class_latency[c] = class_desc[CLASS_BITS*c+CLASS_LATENCY +: LATENCY_BITS];
  end

  assign dispatch_latency = class_latency[dispatch_class];
  assign dispatch_slot = dispatch_latency - 1'b1;

  // Shift, and enter the new write. Slot 1 decides the register file's
  // write, so the slots take the clocked reset synchronously and change
  // only at clk edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST_SLOT; k++) begin
        slot_valid[k] <= 1'b0;
        slot_rd[k] <= '0;
        slot_class[k] <= '0;
      end
    end else begin
      for (int k = 1; k <= LAST_SLOT; k++) begin
        if (dispatch && dispatch_slot == LATENCY_BITS'(k)) begin
          slot_valid[k] <= 1'b1;
          slot_rd[k] <= dispatch_rd;
          slot_class[k] <= dispatch_class;
        end else if (k < LAST_SLOT) begin
          slot_valid[k] <= slot_valid[k+1];
          slot_rd[k] <= slot_rd[k+1];
          slot_class[k] <= slot_class[k+1];
        end else begin
          slot_valid[k] <= 1'b0;
          slot_rd[k] <= '0;
          slot_class[k] <= '0;
        end
      end
    end
  end

  assign padded_valid = {2'b00, slot_valid, 1'b0};

  // Busy bit per class for the next cycle. The slot mux reads flops only,
  // and the dispatch of this cycle joins at the last gate, to keep the
  // dispatch decision off the long path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_busy <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        class_busy[c] <= padded_valid[7'(class_latency[c]) + 7'd1]
                         | (dispatch && dispatch_latency == class_latency[c] + 1'b1);
      end
    end
  end

  // taps
  assign result_valid = slot_valid[3];
  assign result_class = slot_class[3];
  assign select_valid = slot_valid[2];
  assign write_valid = slot_valid[1];
  assign write_rd = slot_rd[1];

endmodule
