# ------------------------------------------------------------------
# tfe.block.toml   Ports, taps and structure of tfe
# ------------------------------------------------------------------

# clk_cfg is clk_core divided by two with aligned rising edges. The SDC
# defines it at its own pin with the phase of clk_core.
related_clocks = [["clk_core", "clk_cfg"]]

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
# floorplan rounds the core to a 20 um grid before the sites and rows, so
# small changes of the netlist keep these figures. They are those of the
# core of 2760.48 x 1901.34 um at (10.08, 11.34) with LISTEN_MIXERS = 1.
# The floorplan stage writes the figures of each build to
# reports/power_sources.txt, and the floorplan check fails where a tap
# here misses its bus.
[power]
sources.VDD = [["TopMetal2", 286.13, 1886.68], ["TopMetal2", 838.22, 1886.68], ["TopMetal2", 1390.32, 1886.68], ["TopMetal2", 1942.42, 1886.68], ["TopMetal2", 2494.51, 1886.68]]
sources.VSS = [["TopMetal2", 286.13, 1862.68], ["TopMetal2", 838.22, 1862.68], ["TopMetal2", 1390.32, 1862.68], ["TopMetal2", 1942.42, 1862.68], ["TopMetal2", 2494.51, 1862.68]]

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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# AXI4-Lite addresses are word addresses, and no writable register is
# wider than 24 bits, so the byte-address bits, the top data byte and its
# strobe are never read.
[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "word addressing and registers of at most 24 bits leave these AXI4-Lite bits unused"
