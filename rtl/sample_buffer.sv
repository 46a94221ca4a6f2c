// Sample buffer of six two-port macros, written on clk_adc and read on clk_core.
module sample_buffer
  import mlsd_pkg::*;
(
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        adc_rst_sync_n,
  input  logic        core_rst_sync_n,

  input  logic        wr_en,
  input  logic [6:0]  wr_slot,
  input  logic [2:0]  wr_beat,
  input  logic [4:0]  wr_ring,
  input  logic [63:0] wr_data,

  input  logic        sb_rd_en,
  input  logic [6:0]  sb_rd_slot,
  input  logic [5:0]  sb_rd_symbol,
  output logic [31:0] sb_rd_data
);

  localparam int PAIRS = 3;
  localparam int MACROS = 2 * PAIRS;

  // WRITE ADDRESS
  // Beat j of a block with ring position r goes to double word
  // 19 * slot + ((8r + j) mod 19). The table holds 8r mod 19.
  logic [4:0]  ring_base;
  logic [4:0]  ring_sum;
  logic [4:0]  ring_word;
  logic [10:0] write_word;

  always_comb begin
    case (wr_ring)
      5'd0:    ring_base = 5'd0;
      5'd1:    ring_base = 5'd8;
      5'd2:    ring_base = 5'd16;
      5'd3:    ring_base = 5'd5;
      5'd4:    ring_base = 5'd13;
      5'd5:    ring_base = 5'd2;
      5'd6:    ring_base = 5'd10;
      5'd7:    ring_base = 5'd18;
      5'd8:    ring_base = 5'd7;
      5'd9:    ring_base = 5'd15;
      5'd10:   ring_base = 5'd4;
      5'd11:   ring_base = 5'd12;
      5'd12:   ring_base = 5'd1;
      5'd13:   ring_base = 5'd9;
      5'd14:   ring_base = 5'd17;
      5'd15:   ring_base = 5'd6;
      5'd16:   ring_base = 5'd14;
      5'd17:   ring_base = 5'd3;
      default: ring_base = 5'd11;
    endcase
  end

  assign ring_sum   = ring_base + {2'd0, wr_beat};
  assign ring_word  = (ring_sum >= 5'(RING_DWORDS)) ? ring_sum - 5'(RING_DWORDS) : ring_sum;
  assign write_word = 11'(wr_slot) * 11'(RING_DWORDS) + 11'(ring_word);

  // WRITE PIN REGISTERS
  // One set per pair, placed in the channel between the two macros
  logic [PAIRS-1:0]       write_enable;
  logic [PAIRS-1:0][8:0]  write_address;
  logic [PAIRS-1:0][31:0] write_even;
  logic [PAIRS-1:0][31:0] write_odd;

  always_ff @(posedge clk_adc) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!adc_rst_sync_n) begin
        write_enable[pair] <= 1'b0;
      end else begin
        write_enable[pair] <= wr_en & (write_word[10:9] == 2'(pair));
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      write_address[pair] <= write_word[8:0];
      write_even[pair]    <= wr_data[31:0];
      write_odd[pair]     <= wr_data[63:32];
    end
  end

  // READ ADDRESS
  logic [10:0] read_word;

  assign read_word = 11'(sb_rd_slot) * 11'(RING_DWORDS) + 11'(sb_rd_symbol[5:1]);

  // READ PIN REGISTERS
  // Macro m is pair m / 2, even symbols in even m
  logic [MACROS-1:0]     read_enable;
  logic [PAIRS-1:0][8:0] read_address;

  always_ff @(posedge clk_core) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!core_rst_sync_n) begin
        read_enable[macro] <= 1'b0;
      end else begin
        read_enable[macro] <= sb_rd_en & (read_word[10:9] == 2'(macro / 2)) & (sb_rd_symbol[0] == 1'(macro % 2));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_address[pair] <= read_word[8:0];
    end
  end

  // MACROS
  logic [MACROS-1:0][31:0] read_data;

  sram_2p u_ram_0_even (
    .a_clk  (clk_adc),
    .a_men  (write_enable[0]),
    .a_wen  (write_enable[0]),
    .a_ren  (1'b0),
    .a_addr (write_address[0]),
    .a_din  (write_even[0]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[0]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[0]),
    .b_addr (read_address[0]),
    .b_din  (32'd0),
    .b_dout (read_data[0])
  );

  sram_2p u_ram_0_odd (
    .a_clk  (clk_adc),
    .a_men  (write_enable[0]),
    .a_wen  (write_enable[0]),
    .a_ren  (1'b0),
    .a_addr (write_address[0]),
    .a_din  (write_odd[0]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[1]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[1]),
    .b_addr (read_address[0]),
    .b_din  (32'd0),
    .b_dout (read_data[1])
  );

  sram_2p u_ram_1_even (
    .a_clk  (clk_adc),
    .a_men  (write_enable[1]),
    .a_wen  (write_enable[1]),
    .a_ren  (1'b0),
    .a_addr (write_address[1]),
    .a_din  (write_even[1]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[2]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[2]),
    .b_addr (read_address[1]),
    .b_din  (32'd0),
    .b_dout (read_data[2])
  );

  sram_2p u_ram_1_odd (
    .a_clk  (clk_adc),
    .a_men  (write_enable[1]),
    .a_wen  (write_enable[1]),
    .a_ren  (1'b0),
    .a_addr (write_address[1]),
    .a_din  (write_odd[1]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[3]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[3]),
    .b_addr (read_address[1]),
    .b_din  (32'd0),
    .b_dout (read_data[3])
  );

  sram_2p u_ram_2_even (
    .a_clk  (clk_adc),
    .a_men  (write_enable[2]),
    .a_wen  (write_enable[2]),
    .a_ren  (1'b0),
    .a_addr (write_address[2]),
    .a_din  (write_even[2]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[4]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[4]),
    .b_addr (read_address[2]),
    .b_din  (32'd0),
    .b_dout (read_data[4])
  );

  sram_2p u_ram_2_odd (
    .a_clk  (clk_adc),
    .a_men  (write_enable[2]),
    .a_wen  (write_enable[2]),
    .a_ren  (1'b0),
    .a_addr (write_address[2]),
    .a_din  (write_odd[2]),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (read_enable[5]),
    .b_wen  (1'b0),
    .b_ren  (read_enable[5]),
    .b_addr (read_address[2]),
    .b_din  (32'd0),
    .b_dout (read_data[5])
  );

  // READ CAPTURE AND SELECT
  // The slow-corner read takes most of a core cycle, so every macro output
  // is captured beside its pins and selected one cycle later.
  logic [MACROS-1:0][31:0] capture;
  logic [MACROS-1:0]       select_macro;
  logic [MACROS-1:0]       select_capture;

  always_ff @(posedge clk_core) begin
    capture        <= read_data;
    select_macro   <= read_enable;
    select_capture <= select_macro;
  end

  always_comb begin
    sb_rd_data = 32'd0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (select_capture[macro]) begin
        sb_rd_data = sb_rd_data | capture[macro];
      end
    end
  end

  // PORT COLLISION CHECK
  // Port A holds its address for a whole clk_adc cycle, so it is compared
  // with the port B access at each of the three core edges of that cycle.
  // The check starts once a core reset has been seen, since registers hold
  // arbitrary values before that.
  logic reset_seen;  // simulation only, read by the assertion alone

  initial reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (reset_seen && adc_rst_sync_n && core_rst_sync_n) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        assert (!(write_enable[macro / 2] && read_enable[macro] && write_address[macro / 2] == read_address[macro / 2]));
      end
    end
  end

endmodule
