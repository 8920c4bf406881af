module scl_psum_map
  import scl_pkg::*;
#(
  parameter int SLOT = 0,
  parameter int PARITY = 0
) (
  input  logic [1:0] plane,
  input  logic [6:0] rest,
  input  logic [5:0] quotient,
  output logic [5:0] bank,
  output logic [BANKS-1:0] select,
  output logic [BANK_ADDR_W-1:0] addr
);

  // the first column is 66 * quotient + rest, and the port's word is the first word or the next one
  localparam int ENTRY_W = 9;
  localparam int ENTRIES = 512;

  function automatic logic [ENTRY_W-1:0] entry(input int p, input int rem);
    int low_word;
    int word;
    int carry;
    int delta;
    int index;
    logic [2:0] delta_bits;
    logic [5:0] index_bits;

    if (p > 2 || rem >= 66) begin
      return '0;
    end

    low_word = rem / 3;
    word = low_word;
    if ((low_word % 2) != PARITY) begin
      word = low_word + 1;
    end
    carry = word / 22;
    word = word % 22;

    if (p == 0) begin
      index = (word + 11 * SLOT) % 22;
      delta = carry;
    end else begin
      index = 22 + 11 * (p - 1) + ((word % 11) + 5 * SLOT) % 11;
      delta = 2 * carry + word / 11;
    end

    delta_bits = 3'(delta);
    index_bits = 6'(index);
    return {index_bits, delta_bits};
  endfunction

  function automatic logic [ENTRIES*ENTRY_W-1:0] build();
    logic [ENTRIES*ENTRY_W-1:0] bits;
    for (int p = 0; p < 4; p++) begin
      for (int rem = 0; rem < 128; rem++) begin
        bits[(p*128+rem)*ENTRY_W +: ENTRY_W] = entry(p, rem);
      end
    end
    return bits;
  endfunction

  localparam logic [ENTRIES*ENTRY_W-1:0] TABLE = build();

  logic [2:0] delta;
  logic [5:0] base;
  logic [5:0] row;

  assign {bank, delta} = TABLE[{plane, rest}*ENTRY_W +: ENTRY_W];

  // banks the port never reaches stay at zero
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    if (b >= LUMA_BANKS || (b % 2) == (SLOT ^ PARITY)) begin : g_reached
      assign select[b] = bank == 6'(b);
    end else begin : g_unreached
      assign select[b] = 1'b0;
    end
  end

  // luma has 22 words to a bank row, chroma 11
  assign base = (plane == PLANE_Y) ? quotient : {quotient[4:0], 1'b0};
  assign row = base + {3'b000, delta};
  assign addr = {SLOT[0], row};

endmodule
