module scl_ring_node
  import scl_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  input  logic fifo_ready,
  input  frame_t frame_in,
  output frame_t frame_out,
  output logic cmd_push,
  output ring_word_t cmd_word,
  input  logic cmd_full,
  output logic rsp_pop,
  input  ring_word_t rsp_word,
  input  logic rsp_empty
);

  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_WAIT = 2'd1,
    READ_RETURN = 2'd2
  } read_state_e;

  read_state_e read_state;
  logic [15:0] read_addr;
  logic [31:0] read_data;

  logic for_node;
  logic is_write;
  logic is_read;
  logic open;
  logic take;
  logic slot_free;
  logic return_read;
  logic send_response;
  logic response_ends_read;

  // frame decode
  assign for_node = frame_in.valid && (frame_in.addr[15:10] == NODE_ID);
  assign is_write = frame_in.kind == KIND_WRITE;
  assign is_read = frame_in.kind == KIND_READ;
  assign open = core_rst_n && fifo_ready && !cmd_full;
  assign take = for_node && open && (is_write || (is_read && read_state == READ_NONE));

  assign cmd_push = take;
  assign cmd_word.kind = frame_in.kind;
  assign cmd_word.addr = frame_in.addr[9:0];
  assign cmd_word.data = frame_in.data;

  // slot use, a returned read ahead of responses
  assign slot_free = !frame_in.valid || take;
  assign return_read = (read_state == READ_RETURN) && slot_free;
  assign send_response = fifo_ready && !rsp_empty && slot_free && (read_state != READ_RETURN);
  assign rsp_pop = send_response;
  assign response_ends_read = (rsp_word.kind == KIND_RESPONSE) || ((rsp_word.kind == KIND_ERROR) && (rsp_word.data == 32'd2));

  // outstanding read
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_state <= READ_NONE;
    end else begin
      case (read_state)
        READ_NONE: begin
          if (take && is_read) begin
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          // the response FIFO is cleared whenever fifo_ready falls, so the read goes back to the master
          if (!core_rst_n || !fifo_ready) begin
            read_state <= READ_RETURN;
          end else if (send_response && response_ends_read) begin
            read_state <= READ_NONE;
          end
        end
        default: begin
          if (return_read) begin
            read_state <= READ_NONE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take && is_read) begin
      read_addr <= frame_in.addr;
      read_data <= frame_in.data;
    end
  end

  // outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_out.valid <= 1'b0;
    end else begin
      frame_out.valid <= (frame_in.valid && !take) || return_read || send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (return_read) begin
      frame_out.kind <= KIND_READ;
      frame_out.addr <= read_addr;
      frame_out.data <= read_data;
    end else if (send_response) begin
      frame_out.kind <= rsp_word.kind;
      frame_out.addr <= {NODE_ID, rsp_word.addr};
      frame_out.data <= rsp_word.data;
    end else begin
      frame_out.kind <= frame_in.kind;
      frame_out.addr <= frame_in.addr;
      frame_out.data <= frame_in.data;
    end
  end

endmodule
