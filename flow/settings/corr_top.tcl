# ----------------------------------------------------------------------------
# corr_top.tcl  Subsystem layout settings by stage
# ----------------------------------------------------------------------------

set design          corr_top
set thread_count    4

# ----------------------------------------------------------------------------
# Blocks and synthesis
# ----------------------------------------------------------------------------
# The slice is a hard macro, from the abstract and the timing views of the
# routed and filled slice. The fast view is read beside the slow one from
# the clock tree on.
set block_lefs       {build/corr_slice/views/corr_slice.lef}
set block_libs       {build/corr_slice/views/corr_slice_slow.lib}
set block_gds        {build/corr_slice/final.gds}
set synth_blackboxes {corr_slice}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Slices by column and row about the spine. The upper row is mirrored so that
# its bus pins face the spine.
set slice_places {
    u_slice0 {0 0 R0}
    u_slice1 {1 0 R0}
    u_slice2 {0 1 MX}
    u_slice3 {1 1 MX}
}
set left_corridor    80.0
set slice_channel    30.0
set right_margin     20.0
set edge_margin      20.0
set core_margin      {2.40 3.78}
set macro_halo       4.0

# The spine is two register bands about the ring memories. Global route
# gives a band about 25 horizontal tracks in each 7.2 um row of gcells after
# the adjustments. With the results collected in the corridor and the state
# writes in the upper band, each band carries up to about 370 wires across a
# cut, 145 to 165 of them the ring's read bits, and its fullest column uses
# 94 to 95% of the router's capacity (run spine 22).
set band_heights     {128.0 124.0}

# Ring memories as two pairs, each a lower memory facing down (R0) and an
# upper one facing up (MX), centred between the block-bus pins of the two
# columns. The corridor between the pairs holds the result collection at
# about 50% density. At 200 um its mouths overflowed on Metal2 and Metal4
# (run spine 4).
set ring_pattern     {*u_ring*}
set ring_corridor    400.0
set ring_gap_y       10.0

# The result collection (take and packet registers, and the selection in
# front of them) fills the corridor between the pairs, where the four
# slices' results meet. The AXI output register stands apart, beside the
# ring's west end. The drop counters are left to follow the register file,
# which clears them across the die in one cycle.
set collect_pattern       {u_result.*}
set collect_skip          {u_result.axis_* u_result.drop_* u_result.u_beat_gate*}
set collect_cone_patterns {u_result.take_data* u_result.axis_tdata*}
set axis_pattern          {u_result.axis_*}

# The beat clock gate stands with the AXI registers that it clocks. Held in
# the corridor, its gated net ran 865 um over a memory, where no buffer can
# stand, and the AXI registers were clocked 0.475 ns after the top's mean.
set axis_gate_pattern     {u_result.u_beat_gate*}
set axis_width            120.0

# The beats come down at the ring's end, so the register keeps clear of it.
set axis_offset           30.0

# Each memory's read registers are held in a strip along its pins, and each
# slice's spine registers beside its block-bus pins.
set read_strip_depth 15.12
set spine_pattern    {u_broadcast.g_spine\[%d\].*}
set spine_depth      60.0

# A slice's result port registers are held in the corridor when its result
# pins face the ring, and otherwise at the ring's height beyond its end, so
# that its results reach the corridor over the memories on Metal5 and leave
# both bands (run spine 8).
set result_pattern   {u_result_port%d.*}
set result_depth     60.0

# The state-write port registers are held beside the upper-left slice's
# state pins, so that the shared bus runs to the right-hand column along the
# upper band, which has no result path or APB wires.
set state_pattern    {u_state_write.*}
set state_slice      u_slice2
set state_depth      40.0

# Each slice's acknowledge and reject are captured beside its own state
# pins. From the port registers beside u_slice2, u_slice1's st_ack crossed
# 2.1 mm of wire and took 2.06 ns of its output budget.
set state_ack_pattern {u_state_write.ack_seen\[%d\]*}
set state_rej_pattern {u_state_write.rej_seen\[%d\]*}

# The RTL's lockup latch into each slice stands beside the slice's scan
# inputs. Placed midway between two slices, it drove 0.21 pF of wire on a
# half-cycle path and missed setup by 0.084 ns at sign-off.
set lockup_pattern   {g_lockup\[%d\].*}

# Pins. The sample port is on the left edge at the spine, the core clock on
# the left edge at the lower-left corner, and APB, results, scan and the
# core reset on the bottom edge below the left corridor (spans in um).
set pin_layers_upright {Metal2 Metal4}
set pin_layers_across  {Metal3 Metal5}
set clock_pin          clk
set clock_pin_layer    Metal3
set clock_pin_height   10.0
set sample_pins        {fe_clk fe_rst_n fe_valid fe_data*}
set bottom_pins {
    apb     {2.0 37.0}  {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
    results {37.0 68.0} {axis_tvalid axis_tready axis_tlast axis_tdata*}
    test    {68.0 78.0} {rst_n scan_en scan_mode scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal2 straps over the whole subsystem feed the slices' TopMetal1 pins
# through a macro grid. The spine and the corridors have their own rails and
# TopMetal1 straps, and Metal5 straps over the ring memories.
set rail_width       0.44
set grid_pins        TopMetal2
set core_straps {
    TopMetal1 {width 3.20 pitch 45.60 offset 10.00}
    TopMetal2 {width 4.00 pitch 60.00 offset 10.00}
}
set core_connects {
    {Metal1 TopMetal1}
    {TopMetal1 TopMetal2}
}

# The core's TopMetal1 straps stop at the ring memories, which have their
# own at a quarter of that density, so that wires can cross the ring
# between the bands on TopMetal1.
set macro_grids {
    slices {
        cells    {corr_slice}
        straps   {}
        connects {{TopMetal1 TopMetal2}}
    }
    ring {
        cells    {RM_IHPSG13_1P_.*}
        straps   {
            Metal5    {width 2.00 pitch 30.00  offset 4.00}
            TopMetal1 {width 3.20 pitch 182.40 offset 10.00}
        }
        connects {{Metal4 Metal5} {Metal5 TopMetal1} {TopMetal1 TopMetal2}}
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set place_repair_timing 1

# The RTL runs each chain from scan_in through the four slices in order,
# with lockup latches between them. The top's own flops follow u_slice3,
# domain by domain, behind a lockup latch on the slice's clock pin, which
# the head names. The core clock's flops come last, because scan_out is
# timed on clk and a chain that ended on an APB flop made a crossing there.
set scan_chains      4
set scan_domains     {fe_clk apb_pclk clk}
set scan_head        {pin u_slice3 scan_out clk}
set scan_tail        {port scan_out}
set scan_sync_first  {*meta*}
set scan_column      40.0

# Shift enable tree of buffers: leaves on the scan flops, and the levels above
# them up to the port, within the fanout limit of 8
set scan_enable_leaf_buffer  sg13g2_buf_2
set scan_enable_leaf_fanout  8
set scan_enable_buffer       sg13g2_buf_8
set scan_enable_fanout       8

# The top level of the tree spans the die, and its 3.5 mm port net reached
# 3.5 ns of slew at the slow corner in top 20, so repair buffers it.
set scan_enable_root_free    1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set signal_layers    Metal2-TopMetal1
set clock_layers     Metal2-TopMetal1

# The flow's antenna check does not count the gates behind the slice's
# inputs, where sign-off found 13 nets over the ratio in top 15. Diodes go
# beside the slices' pins and the gates that they drive before the route.
set diode_blocks     {corr_slice}

# Repair on the routed wires, then a new route. Not at this level while the
# spine overflows, because the detours there made repair add 41,504 buffers.
set groute_repair     0

# Capacity held back on each layer; the router plans on what is left.
# Metal3 holds back 0.20, which took global route from 18 tracks of
# overflow at the corners of the ring pairs to 4 (top 11), and detailed
# route stays clean. TopMetal1 has only two tracks in a gcell, and 0.15
# left it one, so it holds nothing back. That took the overflow of the left
# corridor from 139 tracks to 7 (run spine 2).
set layer_adjustments {
    Metal2    0.30
    Metal3    0.20
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.00
}

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------
set timing_corners  {slow fast}

set cts_leaf_fanout 8
set cts_max_skew    0.20
set cts_ndr         root_only

# The tree is built of buffers of 8 and 16 only, as in the slice. Left to
# size cells by load, the builder put 98 trunk cells of buf_1 and buf_2 on
# the subsystem of top 33, whose registers were clocked 0.94 ns later than
# in top 32 (3.68 against 2.74 ns at sign-off).
set cts_buffers     {sg13g2_buf_8 sg13g2_buf_16}

# Leaf clusters span at most 60 um. Unbounded, the builder hung registers of
# one band on leaves in the other, whose nets are routed around the ring
# memories (160 ps of clock slew at the typical corner in top 15).
set cts_leaf_diameter 60.0

# The slices' registers are clocked block_clock_offset before the mean of
# the top's own at slow, from buffers in front of each slice's clock pin.
# The tree alone clocked the top's registers about 0.7 ns after the slices'
# (top 25), which the slices' port budgets had to carry on every port.
# Clocked at the top's mean, the slices took the block bus back 0.045 ns
# early at fast, and u_slice1's scan_out left 4.867 ns against its 4.70
# (top 26), while the inputs' late budgets had 0.5 ns or more in hand. The
# ECO balances the pins again on the extracted wires, because in top 23 the
# right-hand slices were clocked 0.11 ns before the left-hand ones.
set clock_blocks          {corr_slice}
set block_clock_buffer    sg13g2_buf_4
set block_clock_tolerance 0.02
set block_clock_limit     24
# With the trees of buf_8 and buf_16 (top 34), the slices came 0.19 ns
# before the top's mean at slow and 0.11 ns at fast, and u_slice0's
# res_drop was taken back 0.109 ns early at fast, against the budget's
# 0.10, while the inputs' early figures had 0.145 ns or more in hand and
# scan_out's late 0.40 ns. The offset is 0.20 ns from then on.
set block_clock_offset    0.20

# A buffer adds about 0.13 ns, so the four pins lay up to 0.09 ns apart in
# top 28, and the skew over the four slices read 0.707 ns on sign-off's
# extraction. An added buffer too added 0.13 ns (top 29), so the pins'
# buffers are trimmed instead, each to the size of these that brings its pin
# nearest the latest. Weaker is not always later on the light load of a
# clock pin: trimmed to weaker cells only, u_slice1 came 0.216 ns before the
# latest pin in top 33.
set block_clock_trim      {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_8}

# The front-end and APB trees are delayed to 50 ps after the core clock's
# register latency, since shift mode times hold between the three domains.
# Matched exactly, the derates left the synchronizers' inputs from fe_clk
# 31 ps short of hold at the fast corner (top 12).
set cts_matched_clocks {clk fe_clk apb_pclk}
set cts_latency_buffer sg13g2_buf_4
set cts_latency_offset 0.05

# The ring memories are clocked two tree levels ahead of the read
# registers, which their read path needs more than setup into their inputs.
set memory_clock_levels 2

# The tree cell that drives the ring memories' clock pins, once they are
# moved up, is a buf_16: the four pins lie 1,184 um apart.
set memory_clock_driver sg13g2_buf_16
set hold_margin     0.10

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Repair on the global routes keeps a margin on slew and load, because the
# detailed routes come out longer.
set route_slew_margin  20
set route_cap_margin   20

set antenna_margin     30
set droute_iterations  64

# ----------------------------------------------------------------------------
# ECO on the final database
# ----------------------------------------------------------------------------
# The stage reads the wires at sign-off's capacitance scale. Slew and load
# keep 20% in hand, because one long state-write driver ended 2.5% over its
# load limit in top 14, and setup keeps 0.10 ns for the nets that repair
# changes and estimates.
set eco_slew_margin  20
set eco_cap_margin   20
set eco_setup_margin 0.10

# The setup repair times the lockup latches after the slices' scan outputs
# without time borrowing, and gives them back the half period after it. In
# top 30 u_slice1's scan_out[0] ran through one sg13g2_buf_2 and 2,120 um of
# wire into its latch, which borrowed the time, so repair left it alone and
# the slice's output budget was missed by 0.125 ns (4.825 against 4.70).
set eco_lockup_cells  {g_lockup*}
set eco_lockup_borrow 3.225


# Repair buffers some ports and not others, and stitching joins each
# scan_out port straight to a flop, so every port gets a buffer here.
set eco_buffer_ports 1
set eco_port_buffer  sg13g2_buf_2

# A repair buffer whose routed wire puts a pin over its slew limit is made
# this size. In top 34 u_ring.g_ram[3]'s A_ADDR[5] read 0.41 ns of slew at
# fast against 0.38 on the ECO's extraction.
set eco_route_slew_buffer sg13g2_buf_8

# Buffers before an output port whose routed output slew is above this (ns)
# take eco_route_slew_buffer too, so that the timing model agrees with flat
# timing (top 35: 1.13 ns behind a buf_2 on the path to axis_tdata[48]).
set eco_output_slew 0.50

# A slice output whose net reaches a load more than 100 um away gets a
# buf_4 beside its pin, since the slice's budgets are stated for 10 fF at
# each output (top 34: u_slice1's scan_out[3] drove 0.163 pF).
set eco_block_output_buffer sg13g2_buf_4
set eco_block_output_reach  100.0

# Hold in shift mode, between the clock domains, is mended on the routed
# database in a stage of its own. The flow read the two ends that sign-off
# failed by 11 ps (top 20) 6 ps worse than sign-off did.
set shift_hold_margin 0.02

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
set image_resolution 2.0
