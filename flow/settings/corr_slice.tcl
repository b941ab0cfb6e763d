# ----------------------------------------------------------------------------
# corr_slice.tcl  Slice layout settings by stage
# ----------------------------------------------------------------------------

set design          corr_slice
set thread_count    4

# ----------------------------------------------------------------------------
# Blocks and synthesis
# ----------------------------------------------------------------------------
# The slice holds no hardened block.
set block_lefs       {}
set block_libs       {}
set synth_blackboxes {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Memories by role: instance pattern, stack, position from the south edge.
set memories {
    nco    {*u_nco*    west 0}
    code   {*u_code*   west 1}
    acc_e  {*u_acc_e*  east 0}
    acc_p  {*u_acc_p*  east 1}
    acc_l  {*u_acc_l*  east 2}
}

# Space above each memory, from the south: register channels over nco and
# acc_e, the channel that opens acc_p to the lanes. Every net that leaves a
# channel runs along it to the corridor on Metal3 and Metal5, so the heights
# follow the overflow that global route left at each mouth.
set memory_channels {
    west {70.0}
    east {70.0 64.0}
}
set memory_corridor  140.0
set macro_halo       4.0
set memory_facing    MX

# Cell density allowed in the corridor (0 keeps global placement out) and in
# the channels between memories (0 sets no limit), in percent
set corridor_density 0
set channel_density  0

# Height of the register strip above a memory that has no channel over it
set register_strip   30.0

# The outline is sized at this utilization of the core less memories and
# halos. Scan flops and repair add about a fifth to the netlist's cell area,
# so the area taken is that of a placed run (um2), or the netlist's where it
# is empty; slice_height pins the outline once it is frozen. The margins are
# a whole number of sites and rows.
set target_utilization 0.63
set placed_cell_area   738345
set core_margin        {2.40 3.78}
set slice_height       {}

# Pins on the north edge, grouped by interface from west to east. The clock
# sits at the centre of the edge.
set pin_layers_upright {Metal2 Metal4}
set pin_layers_across  {Metal3}
set pin_groups {
    state   {st_req st_addr* st_data* st_ack st_rej}
    block   {blk_valid blk_tag* blk_data*}
    test    {rst_n scan_en scan_mode scan_in* scan_out*}
    result  {res_valid res_ready res_drop res_data*}
}
set pin_spans {
    state   {0.04 0.24}
    block   {0.25 0.46 0.54 0.75}
    test    {0.47 0.53}
    result  {0.76 0.96}
}
set clock_pin        clk
set clock_pin_layer  Metal4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on Metal1 and straps on TopMetal1, which are the slice's supply pins.
# Metal5 straps cross the memories' upright Metal4 supply pins; a pitch of
# 30 um meets every pin band of 38.8 um and leaves most of Metal5 for the
# wires that run over the memories.
set rail_width       0.44
set grid_pins        TopMetal1
set core_straps {
    TopMetal1 {width 3.20 pitch 45.60 offset 10.00}
}
set core_connects {
    {Metal1 TopMetal1}
}
set macro_grids {
    memories {
        cells    {RM_IHPSG13_1P_.*}
        straps   {Metal5 {width 2.00 pitch 30.00 offset 4.00}}
        connects {{Metal4 Metal5} {Metal5 TopMetal1}}
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.70
set place_repair_timing 1

# Four chains from scan_in to scan_out, in columns of 40 um. No chain ends on
# the first stage of a synchronizer.
set scan_chains      4
set scan_domains     {clk}
set scan_head        {port scan_in}
set scan_tail        {port scan_out}
set scan_sync_first  {*meta*}
set scan_column      40.0

# Shift enable tree of buffers: leaves on the scan flops, and the levels above
# them up to the port, within the fanout limit of 8
set scan_enable_leaf_buffer  sg13g2_buf_2
set scan_enable_leaf_fanout  8
set scan_enable_buffer       sg13g2_buf_8
set scan_enable_fanout       8

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set signal_layers    Metal2-Metal5
set clock_layers     Metal2-Metal5

# Repair on the routed wires, then a new route. The route stage repairs
# slew and load with a margin, in percent of each limit.
set groute_repair      1
set route_slew_margin  20
set route_cap_margin   20

# Capacity held back on each layer; the router plans on what is left. The
# corridor carries the memories' wires upright on Metal2 and Metal4 with no
# cell pins beside them, so Metal2 is not derated further than Metal3.
set layer_adjustments {
    Metal2 0.30
    Metal3 0.30
    Metal4 0.15
    Metal5 0.15
}

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------
# From the tree on, each stage is timed at the slow and the fast corner in
# one session, so that hold is repaired where it is tightest.
set timing_corners  {slow fast}

# Leaves of 8 registers meet the Liberty fanout limit of 8, which binds the
# tree too. The skew bound keeps the tree from spending skew on timing.
set cts_leaf_fanout 8
set cts_max_skew    0.20
set cts_ndr         root_only

# The tree is built of buffers of 8 and 16 only. Left to size cells by load,
# the builder put 631 leaves of buf_2 and 106 trunk cells of buf_4 on the
# slice with its lane pipeline (run AS); their delays grew with the routed
# wires round the memories, and its registers spread over 0.726 ns at slow
# (0.69 at sign-off) against 0.50 in run AR. Built of buf_8 and buf_16,
# the same slice spread over 0.425 ns, 0.3 ns earlier, for 1.8% more cell
# area.
set cts_buffers     {sg13g2_buf_8 sg13g2_buf_16}

# Tree levels by which each memory's clock pin moves towards the root
set memory_clock_levels 2

# Hold into the memories' inputs needs a margin beyond the flops'.
set hold_margin     0.10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Antenna ratios are kept 30% below the rule's limits, since the memories'
# abstracts carry no antenna values of their own.
set antenna_margin     30
set droute_iterations  64

# ----------------------------------------------------------------------------
# ECO on the final database
# ----------------------------------------------------------------------------
# Repair reads the wires as sign-off extracts them, so only a small setup
# margin is kept for the nets that it changes and estimates. Their routes
# came out up to 6% longer than estimated (one driver at 317.5 fF against
# 300 fF in run AL), so slew and load keep 15%.
set eco_slew_margin    15
set eco_cap_margin     15
set eco_setup_margin   0.05

# Chains of this many repair buffers of one load each are taken out first.
set eco_chain_length   8

# Smaller delay cells for port paths with less setup slack than this (ns).
# The routed wires of the ECO moved st_data[32] by 0.07 ns from the slack
# that the ECO read before its repair.
set eco_hold_trim_slack 0.10
set eco_hold_trim {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
}

# Registers more than 250 um from their leaf get a buffer beside them. In
# run AH one leaf above the code memory served nco_wdata in the channel
# below it, and 12 clock pins had up to 216 ps of slew at the typical corner.
set eco_clock_reach    250.0
set eco_clock_buffer   sg13g2_buf_4

# Ports wired straight to a register get a buffer of their own. Chain 3's
# first scan flop stands about 1 mm from scan_in[3] in the slice with
# retimed lanes, and a buf_4 on the 199 fF wire missed the port's func
# budget by 0.010 ns.
set eco_register_ports 1
set eco_port_buffer    sg13g2_buf_8

# A repair buffer whose routed wire puts a pin over its slew limit is made
# this size (run AT: one buf_2 round the nco memory, 1.10 ns at sign-off).
set eco_route_slew_buffer sg13g2_buf_8

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
set image_resolution 2.0
