# GENERAL
export DESIGN       := mlsd
export THREADS      := 7
# Detailed routing threads, above THREADS because it is the longest step.
# The router's result repeats only at this count.
export DRT_THREADS  := 12
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO        := RM_IHPSG13_2P_512x32_c2_bm_bist

# VIEWS
export TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEF      := $(SRAM_DIR)/lef/$(MACRO).lef
export STD_LIB_SLOW   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STD_LIB_FAST   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STD_LIB_TYP    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIB_SLOW := $(SRAM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
export MACRO_LIB_FAST := $(SRAM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
export MACRO_LIB_TYP  := $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
export RC_TCL         := $(PLATFORM_DIR)/setRC.tcl
# Per-layer R (kohm/um) and C (pF/um), fitted to OpenRCX on the 400 longest
# nets of route-1, for every estimate from placement on
export ROUTE_LAYER_RC := Metal2 0.508e-3 1.694e-4 Metal3 0.450e-3 1.581e-4 Metal4 0.458e-3 1.573e-4 Metal5 0.442e-3 1.942e-4
# Placement wires at the extracted layer RC. The global routes of route-4a
# came out 1.25 times the Steiner capacitance, but placement with that factor
# (b1) cost 6% more cell area and was not carried on to routing.
export PLACE_ROUTE_FACTOR := 1.0
# Capacitance of each timing corner against the nominal extraction, as
# sign-off extracts them (maximum RC at slow, minimum at fast)
export RC_CORNER_SCALE := slow 1.12 fast 0.88
export PLACE_SIGNAL_RC_LAYERS := Metal3 Metal4 Metal5
export PLACE_CLOCK_RC_LAYERS  := Metal4 Metal5

# SYNTHESIS
export DONT_USE_CELLS     := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Generic ABC pass with its SAT sweep (0 only for the landing check)
export SYNTH_SAT_SWEEP    := 1
export ABC_DRIVER_CELL    := sg13g2_buf_4
export ABC_LOAD_FF        := 6.0
export ABC_PERIOD_PS      := 8333
export TIEHI_CELL_PORT    := sg13g2_tiehi L_HI
export TIELO_CELL_PORT    := sg13g2_tielo L_LO
export MIN_BUF_CELL_PORTS := sg13g2_buf_1 A X

# FLOORPLAN
export UTILIZATION    := 0.52
# Cell area (um2) that UTILIZATION sizes the core for. It is the RTL freeze
# netlist (027f1f3) after scan replacement, and later netlists keep its outline.
export OUTLINE_CELL_AREA := 2469086.0
export ASPECT         := 1.6
export CORE_MARGIN    := 17.5
export STRIP          := 60
export CHANNEL        := 100
export BACK_GAP       := 20
export CHANNEL_SMALL  := 44
export BACK_GAP_SMALL := 10
export HALO_PIN       := 5
export HALO_OTHER     := 20
# Sample-buffer column, bottom to top. The first macro of each pair is mirrored.
export MACROS_WEST    := u_sbuf.u_ram_0_even u_sbuf.u_ram_0_odd u_sbuf.u_ram_1_even u_sbuf.u_ram_1_odd u_sbuf.u_ram_2_even u_sbuf.u_ram_2_odd
# Context rows at the east end, west to east
export MACROS_NORTH   := u_ctx.u_ram_tracker u_ctx.u_ram_parameter
export MACROS_SOUTH   := u_ctx.u_ram_metric u_ctx.u_ram_survivor
export PINS_WEST      := s_axis_* rst_adc_n rst_core_n
export PINS_EAST      := m_axis_* clk_pkt rst_pkt_n
export PINS_SOUTH     := test_mode scan_en scan_in* scan_out*
export CLOCK_PIN_GAP  := 20
# Clock pins this far west of the context rows' halo
export CLOCK_PIN_INSET := 40

# SCAN
# Synchronizer stages stay plain flops and out of every chain.
export SCAN_MAP      := sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
export NOSCAN        := *.stage1_reg *.async_stage*_reg *.sync_stage*_reg
export SCAN_CHAINS   := 16
export LOCKUP_CELL   := sg13g2_dllrq_1
export SCAN_OUT_BUF  := sg13g2_buf_2
export SCAN_TIE      := sg13g2_tiehi
export SCAN_BAND     := 40
# Root mux of each clock domain
export CLOCK_ROOTS   := clk_adc=u_clk_adc_mux.u_mux clk_core=u_clk_core_mux.u_mux clk_pkt=u_clk_pkt_mux.u_mux
export CHAIN_END_DOMAIN := clk_core

# POWER GRID
export RAIL_PITCH     := 7.56

# PLACEMENT
export PLACE_DENSITY  := 0.65
# Net weights of timing-driven global placement
export GPL_TIMING_ARGS := -timing_driven_net_weight_max 8 -timing_driven_nets_percentage 20
# Fan-in cones fenced in a second global placement: a name and a list of
# register patterns for each fence. Only the ACS is fenced: with the state
# copies its fence holds about 40,600 cells, and a tracker fence beside it
# stood east of it and read -0.89 to -1.05 ns in detailed placement
# (place-24, place-25).
export PLACE_FENCES  := acs {u_acs.p[mr]*}
export PLACE_FENCE_DENSITY := 0.6
export PLACE_FENCE_FANOUT  := 40
export PLACE_REPAIR_TNS := 100
export PLACE_REPAIR_PASSES := 100
# Rounds of removing rebuffer chains and repairing setup again
export PLACE_CHAIN_ROUNDS := 2
export SIGNAL_LAYERS  := Metal2-Metal5

# CLOCK TREE
export CTS_ROOT_BUF         := sg13g2_buf_16
export CTS_BUF_LIST         := sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE     := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE     := 300
# Port and clk_scan feeds to the root muxes: buffer and spacing (um)
export CTS_FEED_BUF         := sg13g2_buf_16
export CTS_FEED_DISTANCE    := 400
# Slew that tree nets and SRAM clock buffers are built to (ns, slow corner)
export CTS_SLEW_TARGET      := 0.12
# SRAM read (B_CLK) and write (A_CLK) clock pins run this far ahead of
# their domain's registers (ns)
export CTS_MACRO_LEAD       := 0.3
export CTS_MACRO_WRITE_LEAD := 0.0
export CTS_MACRO_BUF        := sg13g2_buf_16
# Leaf clusters more than this ahead of their domain's latest register are padded (ns)
export CTS_SKEW_TARGET      := 0.25
# Leaves of the clk_adc/clk_core exchange flops more than this ahead of the
# latest exchange flop are padded (ns). The skew limit of 0.6 ns covers the
# exchange as one group; on rel-3b530cc, without this step, it read 0.603 ns
export CTS_EXCHANGE_TARGET  := 0.2
# The Gray write pointer's flops run this far ahead of the clk_core register
# mean (ns), which shortens the output crossing by as much
export CTS_WRITE_POINTER_LEAD := 0.3
# Feed padding cells, each with its slow-corner delay in ns at a mux input
export CTS_PAD_CELLS        := sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.12
# Leaf padding cell and its slow-corner delay in ns in front of a leaf buffer
export CTS_LEAF_PAD         := sg13g2_buf_4 0.14
export CTS_REPAIR_TNS       := 0
export CTS_REPAIR_PASSES    := 10
# Nets into endpoints with less functional setup slack than this stay out of
# shift-mode hold repair (ns)
export CTS_SHIFT_SETUP_GUARD := 1.0
export HOLD_MARGIN          := 0.03

# ROUTING
export GRT_ADJUSTMENTS      := Metal2=0.4 Metal3=0.3 Metal4=0.1 Metal5=0.1
export GRT_CONGESTION_ITERATIONS := 10
# Adjustments of the last global route, whose guides the detailed router takes
export GRT_GUIDE_ADJUSTMENTS := Metal2=0.65 Metal3=0.3 Metal4=0.1 Metal5=0.1
export ANTENNA_CELL         := sg13g2_antennanp
export ANTENNA_ITERATIONS   := 0
# No setup repair on the first global route. On place-19 it left the guide
# route at -2.21 ns with 60 overflows, against -2.03 ns with 49 without it.
# The ECO stage repairs on the routed extraction.
export GRT_REPAIR_PASSES    := 0
export GRT_REPAIR_TNS       := 20
# Setup repair passes on the guide route, whose detours cost route-5b 1.07 ns.
# They are off because repair_timing reroutes the changed nets after every
# move, and on route-6's guide route (29 overflows) it printed no step in 21
# minutes.
export GRT_GUIDE_REPAIR_PASSES := 0
export FILL_CELLS           := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION    := 64
export DRT_ANTENNA_ROUND    := 0

# ECO
# With ECO_STAGE = 1 the repairs read the routed database's extraction at the
# corners' RC, and the whole design is then routed again from a fresh global
# route at the guide adjustments (reasons in flow/eco.tcl). It is off: on the
# clean run of f57e671 its whole-design reroute ended 0.12 ns worse than the
# first route (-0.787 against -0.672 ns extracted), with chains of its
# rebuffer cells on the worst paths, and the routed ECO alone on the first
# route finished at -0.701 ns against -0.791 ns (runs/rel-f57e671.rst).
export ECO_STAGE            := 0
# Setup passes over 10% of the violating endpoints
export ECO_REPAIR_TNS       := 10
export ECO_SETUP_PASSES     := 20
export ECO_HOLD_PASSES      := 10
# Slew and capacitance margin of the ECO's repair_design (percent)
export ECO_DESIGN_MARGIN    := 20
# Routed over Steiner length, for the placement estimates of the nets that
# the repairs change (route-4)
export ECO_ROUTE_FACTOR     := 1.25
# Sign-off extracts, so the routed repairs keep more hold margin than the
# 0.03 ns that left nothing at sign-off
export ECO_HOLD_MARGIN      := 0.06
# Diode rounds on the new global routes, ahead of detailed routing. They are
# off because the reroute of a round (792 nets on route-6) stopped with
# GRT-0232 on the congested guides. Only the gates that the routed check
# found get diodes.
export ECO_GRT_ANTENNA_ITERATIONS := 0
# Share of nets that the ECO's global route treats as timing-critical. The
# tool's default (10%) read -2.777 ns on route-6's guide route with 29
# overflows and 8.23 m of wire; 0% read -2.490 ns with 26 overflows and
# 8.19 m on the same database.
export ECO_GRT_CRITICAL_NETS := 0
# Ratio margin of the routed ECO's diode rounds (percent)
export ECO_ANTENNA_MARGIN   := 10

# ROUTED ECO
# Rounds on the ECO's routed result that keep every wire the repairs do not
# touch (reasons in flow/eco_routed.tcl). The extraction of each round runs
# in a session of its own, since extract_parasitics drops the router's
# patches and the detailed router then stops on the wires left (DRT-1010).
export ECO_ROUTED_STAGE     := 1
# Shift-mode hold margin on the extracted wires
export ECO_SHIFT_HOLD_MARGIN := 0.05
# Functional hold margin on the extracted wires. The detailed route and the
# diode rounds move some unchanged wires too, and at 0.02 ns route-6i missed
# by 0.010 ns at one macro address pin at the fast corner.
export ECO_ROUTED_HOLD_MARGIN := 0.05
# Slew and capacitance margin (percent). The nets that the round changes are
# estimated and every other net is extracted.
export ECO_ROUTED_DESIGN_MARGIN := 20
# Macro input pins whose extracted slew at the slow corner is over this
# (ns, 75% of the macros' 0.60 ns limit) get a buffer of their own
export ECO_MACRO_PIN_SLEW   := 0.45
export ECO_MACRO_PIN_BUFFER := sg13g2_buf_4
# A register clock pin whose extracted slew at the slow corner is over this
# (ns) moves to the nearest leaf net of its tree with room. On route-6e the
# typical corner read 0.79 of the slow corner's slew, which puts sign-off's
# 0.15 ns at typical near 0.19 ns here, and this value at about 90% of it.
# route-6f routed such a net at double width instead, and its register got
# worse (161.9 to 211.4 ps at typical).
export ECO_CLOCK_MOVE_SLEW  := 0.17
# Most detailed-route passes of the routed ECO. Its first try stayed at 92
# violations from the fifth pass on.
export ECO_ROUTED_DRT_END_ITERATION := 24
# Diode rounds on the routed wires at the end (flow/eco_routed_antenna.tcl),
# each with a detailed route. One round on route-6e's routed result inserted
# 190 diodes at its 126 nets in 28 s and routed clean in 23 minutes. One
# round on route-6f's functional round left 3 nets of 125, and two rounds on
# route-6i's left 2 of 125. Each reroute leaves a few nets over the ratio
# again, so the rounds go on until none is left, up to this count.
export ECO_ROUTED_ANTENNA_ROUNDS := 4

# LAST VIOLATIONS
# Functional hold endpoints under this margin at the fast corner (ns), with
# more setup slack than the guard (ns), get the delay cell at their pin
export ECO_LAST_HOLD_MARGIN := 0.02
export ECO_LAST_SETUP_GUARD := 1.0
export ECO_LAST_HOLD_CELL   := sg13g2_dlygate4sd1_1
# Setup sizing on the failing paths: passes, and share of failing
# endpoints worked on (percent)
export ECO_LAST_SETUP_PASSES := 10
export ECO_LAST_SETUP_TNS    := 100
# Drivers whose net reaches their capacitance limit less this share (percent)
# at the slow corner get the next stronger cell
export ECO_LAST_CAP_MARGIN  := 2
# Macro input slew over which the driver is upsized (ns, slow corner; the
# SRAM views allow 0.5952)
export ECO_LAST_MACRO_SLEW  := 0.58
# Buffers along a scan link still over the antenna ratio, one for every
# span (um)
export ECO_LINK_BUFFER := sg13g2_buf_2
export ECO_LINK_SPAN   := 150

# FINISH
export KLAYOUT_TECH   := $(PLATFORM_DIR)/sg13g2.lyt
export GDS_LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(MACRO).gds
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
