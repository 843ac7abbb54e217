# ------------------------------------------------------------------
# topmetal2.drc   Space beside a wide TopMetal2 line
# ------------------------------------------------------------------
#
# The kit's rule TM2.bR: the space between two TopMetal2 lines of which
# at least one is wider than 5.0 um, over a parallel run of more than
# 50.0 um, is at least 5.0 um. The kit's deck checks a line of up to
# 5.0 um beside a wide one only; this deck checks two wide lines too.
# Called with -rd input=GDS -rd top_cell=NAME -rd report=LYRDB, as the
# sign-off command calls its own decks.

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

space = 5.0
wider = 5.0
run   = 50.0

tm2  = polygons(134, 0)
# The parts of the lines wider than 5.0 um
wide = tm2.sized(-(wider / 2).um).sized((wider / 2).um)
runs = projection_limits((run + 0.001).um, nil)

# Every gap of less than 5.0 um between TopMetal2 edges over a run of
# more than 50.0 um, kept where its area touches a wide part
gaps  = tm2.space(space.um, runs).polygons.interacting(wide)
# A line of up to 5.0 um beside a wide one, as the kit's deck checks it
beside = tm2.sep(wide, space.um, runs).polygons

(gaps + beside).merged.output("TM2.bR",
    "Min. space beside a TopMetal2 line wider than #{wider} um, over a parallel run of more than #{run} um: #{space} um")
