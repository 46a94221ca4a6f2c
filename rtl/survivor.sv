// Register-exchange survivors, decisions at depth 16 and packing of the decided block.
module survivor (
  input  logic               clk,
  input  logic               rst_sync_n,

  // STEP CONTROL
  input  logic               upd_valid,
  input  logic [3:0]         upd_m,
  input  logic               upd_dpsk,
  input  logic               dqpsk,

  // ACS
  input  logic [7:0][7:0]    dec,           // one-hot predecessors
  input  logic [2:0]         winner,        // after the previous step

  // CONTEXT
  input  logic [383:0]       load_mask,
  input  logic [383:0]       load_data,
  output logic [7:0][47:0]   registers,

  // BLOCK OF THE DECISIONS
  input  logic [4:0]         decided_g,     // GFSK steps of the decided block
  input  logic [1:0]         decided_rate,
  input  logic [6:0]         block_channel,
  input  logic [15:0]        block_index,
  input  logic               block_flag,

  // OUTPUT
  output logic               blk_valid,
  output logic [6:0]         blk_channel,
  output logic [15:0]        blk_index,
  output logic [5:0]         blk_count,
  output logic               blk_flag,
  output logic [47:0]        blk_bits
);

  // REGISTER EXCHANGE
  for (genvar i = 0; i < 8; i++) begin : g_state
    localparam logic [2:0] STATE = 3'(i);

    logic [2:0]  symbol;
    logic [47:0] history;

    always_comb begin
      symbol  = 3'd0;
      history = 48'd0;
      for (int p = 0; p < 8; p++) begin
        if (dec[i][p]) begin
          history = history | registers[p];
          symbol  = symbol | (dqpsk ? dqpsk_symbol(STATE - 3'(p)) : gray(STATE - 3'(p)));
        end
      end
      if (!upd_dpsk) begin
        symbol = {2'b00, STATE[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        registers[i] <= 48'd0;
      end else if (upd_valid) begin
        registers[i] <= {history[44:0], symbol};
      end else begin
        registers[i] <= (registers[i] & ~load_mask[48*i +: 48]) | (load_data[48*i +: 48] & load_mask[48*i +: 48]);
      end
    end
  end

  function automatic logic [2:0] gray(input logic [2:0] dd);
    return dd ^ (dd >> 1);
  endfunction

  function automatic logic [2:0] dqpsk_symbol(input logic [2:0] dd);
    return {1'b0, dd[2], dd[2] ^ dd[1]};
  endfunction

  // DECISION
  // Symbol t - 16 from the registers and the winner after step t - 1.
  logic [47:0] winner_register;
  logic [2:0]  decision;

  assign winner_register = registers[winner];
  assign decision        = winner_register[47:45];

  // PACKING
  // GFSK symbols give S[0], DQPSK symbols S[1] then S[0], 8DPSK symbols
  // S[2], S[1] then S[0], from bit 0 in decision order.
  logic [5:0]  position;
  logic [5:0]  position_now;
  logic [1:0]  width;
  logic [2:0]  chunk;
  logic [47:0] bits_now;
  logic [47:0] bits_next;
  logic [5:0]  position_next;

  always_comb begin
    if (({1'b0, upd_m} < decided_g) || (decided_rate == 2'd0) || (decided_rate == 2'd3)) begin
      width = 2'd1;
      chunk = {2'b00, decision[0]};
    end else if (decided_rate == 2'd1) begin
      width = 2'd2;
      chunk = {1'b0, decision[0], decision[1]};
    end else begin
      width = 2'd3;
      chunk = {decision[0], decision[1], decision[2]};
    end
  end

  assign position_now  = (upd_m == 4'd0) ? 6'd0 : position;
  assign bits_now      = (upd_m == 4'd0) ? 48'd0 : blk_bits;
  assign bits_next     = bits_now | (48'(chunk) << position_now);
  assign position_next = position_now + 6'(width);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position    <= 6'd0;
      blk_bits    <= 48'd0;
      blk_valid   <= 1'b0;
      blk_channel <= 7'd0;
      blk_index   <= 16'd0;
      blk_count   <= 6'd0;
      blk_flag    <= 1'b0;
    end else begin
      blk_valid <= upd_valid & (upd_m == 4'd15);
      if (upd_valid) begin
        position <= position_next;
        blk_bits <= bits_next;
      end
      if (upd_valid & (upd_m == 4'd15)) begin
        blk_channel <= block_channel;
        blk_index   <= block_index;
        blk_count   <= position_next;
        blk_flag    <= block_flag;
      end
    end
  end

endmodule
