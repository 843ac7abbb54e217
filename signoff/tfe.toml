# ------------------------------------------------------------------
# tfe.toml   Sign-off configuration of the tfe block
# ------------------------------------------------------------------

include  = "signoff/tfe.limits.toml"
design   = "design.json"
patience = 3

# clk_cfg is clk_core divided by two with aligned rising edges. The SDC
# defines it at its own pin with the phase of clk_core.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/tfe/synth.v"
def   = "build/tfe/final.def"
gds   = "build/tfe/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tfe_bist.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# The excitation follow-up and the BIST status are registered clk_core
# outputs with the budget of the result egress.
[[timing.port]]
name      = "exc_*"
modes     = ["func", "bist"]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = "bist_*"
modes     = ["func", "bist"]
output_ns = [0.0, 3.1]

# The scan ports carry no function outside shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

# During shift the tester drives and strobes every port alike.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------

# Five VDD and five VSS taps on the TopMetal2 bus along the north edge,
# at odd tenths of the core width, with VDD on the northern strap. The
# figures are those of the planned core of 2612.16 x 1803.06 um at
# (10.08, 11.34). The floorplan stage writes the figures of each build
# to reports/power_sources.txt, and the floorplan check fails where a
# tap here misses its bus.
[power]
sources.VDD = [["TopMetal2", 271.30, 1788.40], ["TopMetal2", 793.73, 1788.40], ["TopMetal2", 1316.16, 1788.40], ["TopMetal2", 1838.59, 1788.40], ["TopMetal2", 2361.02, 1788.40]]
sources.VSS = [["TopMetal2", 271.30, 1764.40], ["TopMetal2", 793.73, 1764.40], ["TopMetal2", 1316.16, 1764.40], ["TopMetal2", 1838.59, 1764.40], ["TopMetal2", 2361.02, 1764.40]]

# ------------------------------------------------------------------
# Scan and macros
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains, which rewires the scan ports"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "a tester or chip pin with no timing to clk_core, taken in by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func", "bist"]
reason = "asserted at any time and released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"
