// ----------------------------------------------------------------------------
// rau_apply.sv
// Atomic operation with log-depth add and compare
// ----------------------------------------------------------------------------

module rau_apply
  import rau_pkg::*;
(
  input  logic [OP_W-1:0]   op,
  input  logic [DATA_W-1:0] a,
  input  logic [DATA_W-1:0] b,
  output logic [DATA_W-1:0] result
);

  localparam int LEVELS = $clog2(DATA_W);

  logic              is_signed;
  logic              is_min;
  logic [DATA_W-1:0] a_key;
  logic [DATA_W-1:0] b_key;
  logic              a_less;
  logic              take_a;
  logic [DATA_W-1:0] sum;

  // Sklansky carry tree, generate and propagate per span
  logic [DATA_W-1:0] generate_span  [LEVELS+1];
  logic [DATA_W-1:0] propagate_span [LEVELS+1];

  always_comb begin
    generate_span[0]  = a & b;
    propagate_span[0] = a ^ b;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < DATA_W; i++) begin
        if ((i >> (level - 1)) % 2 == 1) begin
          logic [LEVELS-1:0] low;
          low = LEVELS'(((i >> (level - 1)) << (level - 1)) - 1);
          generate_span[level][i]  = generate_span[level-1][i] | (propagate_span[level-1][i] & generate_span[level-1][low]);
          propagate_span[level][i] = propagate_span[level-1][i] & propagate_span[level-1][low];
        end else begin
          generate_span[level][i]  = generate_span[level-1][i];
          propagate_span[level][i] = propagate_span[level-1][i];
        end
      end
    end
    sum[0] = propagate_span[0][0];
    for (int i = 1; i < DATA_W; i++) begin
      sum[i] = propagate_span[0][i] ^ generate_span[LEVELS][i-1];
    end
  end

  // Compare tree from the top bit down, signed by inverting both sign bits
  logic [DATA_W-1:0] less_span  [LEVELS+1];
  logic [DATA_W-1:0] equal_span [LEVELS+1];

  assign is_signed = (op == OP_SMIN) || (op == OP_SMAX);
  assign is_min    = (op == OP_SMIN) || (op == OP_UMIN);
  assign a_key     = {a[DATA_W-1] ^ is_signed, a[DATA_W-2:0]};
  assign b_key     = {b[DATA_W-1] ^ is_signed, b[DATA_W-2:0]};

  always_comb begin
    less_span[0]  = ~a_key & b_key;
    equal_span[0] = ~(a_key ^ b_key);
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (DATA_W >> level); i++) begin
        less_span[level][i]  = less_span[level-1][2*i+1] | (equal_span[level-1][2*i+1] & less_span[level-1][2*i]);
        equal_span[level][i] = equal_span[level-1][2*i+1] & equal_span[level-1][2*i];
      end
      for (int i = DATA_W >> level; i < DATA_W; i++) begin
        less_span[level][i]  = 1'b0;
        equal_span[level][i] = 1'b0;
      end
    end
  end

  assign a_less = less_span[LEVELS][0];
  assign take_a = is_min ? a_less : !a_less;

  // Ties take b, which equals a
  always_comb begin
    case (op)
      OP_ADD:  result = sum;
      OP_AND:  result = a & b;
      OP_OR:   result = a | b;
      OP_XOR:  result = a ^ b;
      default: result = take_a ? a : b;
    endcase
  end

endmodule
