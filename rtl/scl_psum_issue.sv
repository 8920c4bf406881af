module scl_psum_issue
  import scl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic needs_credit,
  input  logic two_finishing,
  input  logic credit_return,
  input  logic test_valid,
  input  logic test_done,
  output logic hold,
  output logic consume,
  output logic test_slot,
  output logic test_busy,
  output logic second_issue,
  output logic second_pending
);

  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic spend;
  logic test_take;
  logic second_next;

  // an entry with two finishing rows sends the second one a cycle or more later, as an entry of its
  // own with its own credit, and holds the stage until then
  assign consume = head_valid && !hold;
  assign second_issue = second_pending && credits != '0;
  assign second_next = (consume && two_finishing) || (second_pending && !second_issue);
  assign spend = (consume && needs_credit) || second_issue;
  assign credits_next = credits - CREDIT_W'(spend) + CREDIT_W'(credit_return);

  // a test access needs no credit and takes the next cycle as a bubble
  assign test_take = test_valid && !test_busy && !second_next;

  // hold is decided a cycle early, so it must assume that the next entry needs a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_CREDITS);
      hold <= 1'b0;
      test_slot <= 1'b0;
      test_busy <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      credits <= credits_next;
      hold <= test_take || second_next || credits_next == '0;
      test_slot <= test_take;
      second_pending <= second_next;
      if (test_take) begin
        test_busy <= 1'b1;
      end else if (test_done) begin
        test_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!spend || credits != '0)
        else $error("finish issued without a credit");
      assert (credits_next <= CREDIT_W'(OUT_CREDITS))
        else $error("more credits returned than given");
    end
  end

endmodule
