// ============================================================================
// mrr_log_queue.sv
// Four-entry denial queue of one slice
// ============================================================================

module mrr_log_queue
  import mrr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  input  logic [LOG_W-1:0] push_data,
  output logic             drop,

  input  logic             pop,
  output logic             not_empty,
  output logic [LOG_W-1:0] head
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][LOG_W-1:0] entries;
  logic [1:0]                  write_ptr;
  logic [1:0]                  read_ptr;
  logic [2:0]                  count;
  logic                        full;
  logic                        push;

  assign full      = count[2];
  assign not_empty = (count != 3'd0);
  assign push      = push_valid && !full;
  assign drop      = push_valid && full;
  assign head      = entries[read_ptr];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

endmodule
