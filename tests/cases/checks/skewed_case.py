#!/usr/bin/env python3
"""Writes skewed.v, a small bad input for the hold-fix and clock checks.

    python3 tests/cases/checks/skewed_case.py OUTPUT.v

With tests/cases/checks/skewed.sdc it breaks every limit that
scripts/hold_fix.py and scripts/clock_report.py hold:
- the hold cells take far more than 8% of the standard-cell area, hold5
  sits on an unconstrained path and hold6 is an inverter;
- core_late is clocked through 36 extra buffers, so the clk_core skew and
  the clk_adc to clk_core skew at the exchange flops are well over 0.6 ns;
- the SDC limits the clock-path slew to 10 ps.
"""
import sys

CHAIN = 36

lines = [
    "module skewed (clk_adc, clk_core, rst_n, scan_en, scan_in, scan_out, d_in, d_out, d_out2);",
    "  input clk_adc, clk_core, rst_n, scan_en, scan_in, d_in;",
    "  output scan_out, d_out, d_out2;",
    "  wire core_clk, adc_q, adc_late_d, core_a_d, core_a_q, core_b_si, core_b_q, core_c_d, core_c_q,",
    "    core_d_d, macro_din, d_mid;",
    f"  wire [{CHAIN}:0] late_clk;",
    "",
    "  // clock trees",
    "  sg13g2_buf_1 core_root (.A(clk_core), .X(core_clk));",
    "  assign late_clk[0] = core_clk;",
]
for index in range(CHAIN):
    lines.append(f"  sg13g2_buf_1 late_{index} (.A(late_clk[{index}]), .X(late_clk[{index + 1}]));")
lines += [
    "",
    "  // registers",
    "  sg13g2_dfrbpq_1 adc_a (.CLK(clk_adc), .D(d_in), .RESET_B(rst_n), .Q(adc_q));",
    "  sg13g2_dfrbpq_1 adc_b (.CLK(clk_adc), .D(core_c_q), .RESET_B(rst_n), .Q(adc_late_d));",
    "  sg13g2_dfrbpq_1 core_a (.CLK(core_clk), .D(core_a_d), .RESET_B(rst_n), .Q(core_a_q));",
    "  sg13g2_sdfrbpq_1 core_b (.CLK(core_clk), .D(scan_in), .SCD(core_b_si), .SCE(scan_en), .RESET_B(rst_n), .Q(core_b_q));",
    "  sg13g2_dfrbpq_1 core_c (.CLK(core_clk), .D(core_c_d), .RESET_B(rst_n), .Q(core_c_q));",
    "  sg13g2_dfrbpq_1 core_d (.CLK(core_clk), .D(core_d_d), .RESET_B(rst_n), .Q(scan_out));",
    f"  sg13g2_dfrbpq_1 core_late (.CLK(late_clk[{CHAIN}]), .D(adc_q), .RESET_B(rst_n), .Q(d_out2));",
    "  RM_IHPSG13_2P_512x32_c2_bm_bist ram (.A_CLK(core_clk), .B_CLK(core_clk), .A_DIN({31'b0, macro_din}),",
    "    .B_DOUT({d_unused, core_d_d}));",
    "",
    "  // hold cells",
    "  sg13g2_dlygate4sd3_1 hold1 (.A(adc_q), .X(core_a_d));",
    "  sg13g2_dlygate4sd3_1 hold2 (.A(core_a_q), .X(core_b_si));",
    "  sg13g2_dlygate4sd3_1 hold3 (.A(core_b_q), .X(macro_din));",
    "  sg13g2_dlygate4sd3_1 hold4 (.A(core_b_q), .X(core_c_d));",
    "  sg13g2_buf_1 hold5 (.A(d_in), .X(d_mid));",
    "  sg13g2_inv_1 hold6 (.A(d_mid), .Y(d_out));",
    "endmodule",
]
lines.insert(5, "  wire [30:0] d_unused;")
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
