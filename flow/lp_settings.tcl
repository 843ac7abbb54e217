# ------------------------------------------------------------------
# lp_settings.tcl   Low-power layout settings over the common ones
# ------------------------------------------------------------------

# ---------------- Constraints
# The clk_cfg pin skew that the chip may bring is timed with the rest.
set flow_sdc           constraints/lp/tfe_flow.sdc

# ---------------- Power grid
# No local straps. This layout's own drop map put its hot squares in the
# south strip and at three pair-north spots, all far inside the limit
# (14.3 mV at 1.25 times the virus). Straps over those three spots gave
# another placement that missed setup by 0.42 ns after the routed repair
# and filled 68.5% of the core (run r12, trial C3), so the squares are
# listed in the run's drop table instead.
set local_straps {}

# The two TopMetal2 bus straps along the north edge stand 5 um apart in
# the final layout, the kit's space beside a line wider than 5 um over a
# run of more than 50 um (rule TM2.bR). The floorplan's grid keeps
# bus_spacing (4 um, flow/settings.tcl), and flow/lp_bus.tcl moves the
# southern (VSS) strap south on the filled database; a grid built at 5 um
# from the floorplan on gave another placement, which overflowed at global
# route (run r14, layout E1).
set bus_space_final    5.0

# ---------------- Clock tree
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_cluster_span   150
set clock_gate_master  sg13g2_slgcp_1
set gates_at_sinks     {}
set clock_wire_spacing {}
set clock_wire_spacing_scope all

# Leaf drivers of clk_core are not made smaller at the clock stage (1:
# one size down at a time while the clock slew at the leaf's loads stays
# within clock_leaf_slew and their slow-corner arrival moves later by at
# most clock_leaf_delay, ns). Done there, the repair on estimated wires
# lost the gain and missed setup by 82 ps (run r12, trial C12).
set clock_leaf_downsize 0
set clock_leaf_scope    all
# They are made smaller in the first round of the routed repair instead,
# on the extracted wires (flow/lp_eco.tcl): 135 drivers, 0.45 mW of the
# virus's clock power on the flow's extraction, setup and hold unchanged
# (trial C14, the released layout).
set clock_leaf_eco      1
set clock_leaf_slew     0.18
set clock_leaf_delay    0.02

# ---------------- Early macro clock
# Aimed at the middle of the bounds that release 1.0's plan derived
set macro_clock_advance  0.6
set macro_clock_bounds   {0.3 0.9}
set macro_clock_buffer   sg13g2_buf_4
set macro_tap_rounds     4
set macro_tap_reach      600

# ---------------- Repair
# Hold is repaired on the routed wires to the sign-off aim of 20 ps and
# the 7 ps by which the flow read hold better than sign-off in release
# 1.0, rounded up. Before routing it is padded to 50 ps, not release
# 1.0's 100 ps: the routed repair closes the rest, and the padding on
# estimated wires cost workload power (run r12, trials C5 and C9).
set routed_hold_margin   0.03
set hold_margin          0.05

# A third round of the routed repair. The second repairs on estimates of
# its own new wires, and in release 1.3's first full layout (run r13,
# layout D2) they came out 0.22 ns worse on the res_ready paths into the
# egress register, which ended at -0.109 ns.
set eco_rounds           3

# ---------------- Power recovery
# Share of the paths with setup slack over the margin whose cells the
# clock stage may make smaller (0: none). All of them: with the hold
# padding above, this saved 0.5 mW of the workload (trial C9).
set recover_power        100

# ---------------- Global route
# Metal2 keeps 62% of its tracks, against release 1.0's 55%. At 55% and
# 60% the incremental routes of the repairs left one track over Metal2's
# adjusted capacity on one to four scattered tile edges, each time in
# other places, while detailed routing ended clean (run r12, trial C10,
# and run r13, layouts D1 and D2). The placer does not read the
# adjustment.
set layer_adjustment {
    Metal2  0.38
    Metal3  0.25
    Metal4  0.1
    Metal5  0.15
}
