// Output port with a beat-wide asynchronous FIFO from clk_core to clk_pkt.
module axis_out
  import mlsd_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_pkt,
  input  logic        core_rst_sync_n,
  input  logic        rst_core_n,
  input  logic        rst_pkt_n,
  input  logic        test_mode,

  input  logic        blk_valid,
  input  logic [6:0]  blk_channel,
  input  logic [15:0] blk_index,
  input  logic [5:0]  blk_count,
  input  logic        blk_flag,
  input  logic [47:0] blk_bits,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [6:0]  m_axis_tdest,
  output logic [23:0] m_axis_tuser
);

  localparam int POINTER_BITS = $clog2(FIFO_BEATS) + 1;
  localparam int ENTRY_BITS = 24 + 7 + 1 + 16;  // tuser, tdest, tlast, tdata
  localparam logic [POINTER_BITS-1:0] ROOM_LIMIT = POINTER_BITS'(FIFO_BEATS - 3);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // RESET CROSSINGS
  // Each side sees the other side's reset through its own synchronizer, so
  // either reset empties both pointer sets. The sides stop reading and
  // writing on the synchronous outputs. A core reset moves the write pointer
  // only after the clk_pkt side has stopped reading, because the clk_adc
  // synchronizer of the core reset and the pointer synchronizer together
  // take longer than the clk_pkt reset synchronizer. The clk_core side sees
  // the clk_pkt reset only once the clk_pkt side has left it, so that it
  // writes no pointer that u_sync_write would hold back.
  logic pkt_rst_async_n;
  logic pkt_rst_sync_n;
  logic pkt_released;           // clk_pkt side out of reset, for the clk_core side
  logic core_rst_pkt_sync_n;
  logic pkt_rst_core_async_n;
  logic pkt_rst_core_sync_n;
  logic core_open;
  logic pkt_open;

  reset_sync u_rst_pkt (
    .clk         (clk_pkt),
    .rst_in_n    (rst_pkt_n),
    .test_mode   (test_mode),
    .rst_async_n (pkt_rst_async_n),
    .rst_sync_n  (pkt_rst_sync_n)
  );

  reset_sync u_rst_core_pkt (
    .clk         (clk_pkt),
    .rst_in_n    (rst_core_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (core_rst_pkt_sync_n)
  );

  // pkt_released is a scan flop, so test mode takes the pin, as the other
  // synchronizers do, and shifting never clears the clk_core side.
  logic pkt_side_reset_n;

  assign pkt_side_reset_n = test_mode ? rst_pkt_n : pkt_released;

  reset_sync u_rst_pkt_core (
    .clk         (clk_core),
    .rst_in_n    (pkt_side_reset_n),
    .test_mode   (test_mode),
    .rst_async_n (pkt_rst_core_async_n),
    .rst_sync_n  (pkt_rst_core_sync_n)
  );

  always_ff @(posedge clk_pkt or negedge pkt_rst_async_n) begin
    if (!pkt_rst_async_n) begin
      pkt_released <= 1'b0;
    end else begin
      pkt_released <= 1'b1;
    end
  end

  assign core_open = core_rst_sync_n & pkt_rst_core_sync_n;
  assign pkt_open  = pkt_rst_sync_n & core_rst_pkt_sync_n;

  // POINTER SYNCHRONIZERS
  // Both synchronizers clear with the clk_pkt reset only. After any reset
  // the other side's pointer is 0 before this side is released, so the
  // synchronizers settle to it. The core side may write with a wrong fill
  // level while its clear is asserted and its synchronous reset is not yet,
  // but the clk_pkt side is then in reset and never offers those entries.
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_pkt;
  logic [POINTER_BITS-1:0] read_gray_core;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : gen_sync
    sync_bit u_sync_write (
      .clk   (clk_pkt),
      .rst_n (pkt_rst_async_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_pkt[bit_index])
    );

    sync_bit u_sync_read (
      .clk   (clk_core),
      .rst_n (pkt_rst_core_async_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_core[bit_index])
    );
  end

  // BLOCK WRITE
  // Beats 0, 1 and 2 are written 0, 3 and 6 cycles after the block's pulse,
  // 25 ns apart, so the clk_pkt side never falls behind.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] used;
  logic [2:0]              write_step;
  logic                    drop_pending;
  logic                    block_drop;
  logic                    accept;
  logic                    write_beat;
  logic [1:0]              beat_number;
  logic [ENTRY_BITS-1:0]   entry;

  assign used   = write_pointer - to_binary(read_gray_core);
  assign accept = blk_valid & core_open & (write_step == 3'd0) & (used <= ROOM_LIMIT);

  assign write_beat  = accept | (write_step == 3'd3) | (write_step == 3'd6);
  assign beat_number = (write_step == 3'd0) ? 2'd0 : (write_step == 3'd3) ? 2'd1 : 2'd2;

  always_comb begin
    entry[47]    = accept ? drop_pending : block_drop;
    entry[46]    = blk_flag;
    entry[45:40] = blk_count;
    entry[39:24] = blk_index;
    entry[23:17] = blk_channel;
    entry[16]    = beat_number == 2'd2;
    entry[15:0]  = blk_bits[16 * beat_number +: 16];
  end

  always_ff @(posedge clk_core) begin
    if (!core_open) begin
      write_step    <= 3'd0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      if (accept) begin
        write_step <= 3'd1;
      end else if (write_step == 3'd6) begin
        write_step <= 3'd0;
      end else if (write_step != 3'd0) begin
        write_step <= write_step + 3'd1;
      end
      if (write_beat) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // DROP RULE
  // A clk_pkt reset that starts while the core runs empties the FIFO. One
  // that the core sees only from its own reset loses nothing.
  logic pkt_seen_open;
  logic pkt_reset_start;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      pkt_seen_open <= 1'b0;
    end else begin
      pkt_seen_open <= pkt_rst_core_sync_n;
    end
  end

  assign pkt_reset_start = pkt_seen_open & ~pkt_rst_core_sync_n;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      drop_pending <= 1'b0;
    end else if (pkt_reset_start) begin
      drop_pending <= 1'b1;
    end else if (accept) begin
      drop_pending <= 1'b0;
    end else if (blk_valid) begin
      drop_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      block_drop <= drop_pending;
    end
  end

  // FIFO STORE
  logic [FIFO_BEATS-1:0][ENTRY_BITS-1:0] fifo;

  always_ff @(posedge clk_core) begin
    if (write_beat) begin
      fifo[write_pointer[POINTER_BITS-2:0]] <= entry;
    end
  end

  // BEAT READ
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0]   head;
  logic                    in_block;        // the last beat loaded was not a block's last
  logic                    close_pending;   // a partly sent block lost its remaining beats
  logic                    out_free;
  logic                    load_beat;
  logic                    load_close;

  assign head       = fifo[read_pointer[POINTER_BITS-2:0]];
  assign out_free   = ~m_axis_tvalid | m_axis_tready;
  assign load_close = close_pending & out_free;
  assign load_beat  = ~close_pending & pkt_open & (write_gray_pkt != read_gray) & out_free;

  always_ff @(posedge clk_pkt) begin
    if (!pkt_open) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load_beat) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  // A core reset empties the FIFO behind the offered beat. A block that was
  // partly sent is closed by one beat once the offered beat has been taken.
  always_ff @(posedge clk_pkt) begin
    if (!pkt_rst_sync_n) begin
      in_block      <= 1'b0;
      close_pending <= 1'b0;
    end else if (load_close) begin
      in_block      <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (load_beat) begin
        in_block <= ~head[16];
      end
      if (!core_rst_pkt_sync_n && in_block) begin
        close_pending <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_pkt or negedge pkt_rst_async_n) begin
    if (!pkt_rst_async_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_beat || load_close) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (!pkt_rst_sync_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load_beat) begin
      m_axis_tlast <= head[16];
    end else if (load_close) begin
      m_axis_tlast <= 1'b1;
    end
  end

  // The close beat keeps the channel, index and drop bit of its block
  always_ff @(posedge clk_pkt) begin
    if (load_beat) begin
      m_axis_tuser <= head[47:24];
      m_axis_tdest <= head[23:17];
      m_axis_tdata <= head[15:0];
    end else if (load_close) begin
      m_axis_tuser[22]    <= 1'b1;
      m_axis_tuser[21:16] <= 6'd0;
      m_axis_tdata        <= 16'd0;
    end
  end

endmodule
