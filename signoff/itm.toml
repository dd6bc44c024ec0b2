include = "signoff/itm.limits.toml"
design = "design.json"

[files]
synth = "build/itm/synth/itm.v"
odb = "build/itm/final/itm.odb"
gds = "build/itm/final/itm.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/itm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itm_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input enters a three-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_level_reg", "u_shadow_bank.ack_level_reg", "u_shadow_bank.pending_level_reg"]
reason = "request, acknowledge and pending are levels of a four-phase handshake, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_reg", "u_ring_node.request_addr*", "u_ring_node.request_data*"]
reason = "the request word is held while request_level is high and is read on clk only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_shadow_bank.response_data*"]
reason = "the read result is held from the acknowledge until the request falls, and the ring node captures it after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so only the placed netlist connects scan_in and scan_out"

# bumps on M9 at a 50 um pitch for each rail, on the rail's own straps
[power]
sources.VDD = [["M9", 7.48, 21.80], ["M9", 7.48, 71.80], ["M9", 7.48, 121.80], ["M9", 57.48, 21.80], ["M9", 57.48, 71.80], ["M9", 57.48, 121.80], ["M9", 107.48, 21.80], ["M9", 107.48, 71.80], ["M9", 107.48, 121.80], ["M9", 157.48, 21.80], ["M9", 157.48, 71.80], ["M9", 157.48, 121.80], ["M9", 207.48, 21.80], ["M9", 207.48, 71.80], ["M9", 207.48, 121.80]]
sources.VSS = [["M9", 30.08, 21.80], ["M9", 30.08, 71.80], ["M9", 30.08, 121.80], ["M9", 80.08, 21.80], ["M9", 80.08, 71.80], ["M9", 80.08, 121.80], ["M9", 130.08, 21.80], ["M9", 130.08, 71.80], ["M9", 130.08, 121.80], ["M9", 180.08, 21.80], ["M9", 180.08, 71.80], ["M9", 180.08, 121.80]]

# clock tree, size and power of release 1.1 against release 1.0 (116.3 ps, 354.9 ps, 80,390 cells,
# 10,501.1 um2, 17.9 mW of standard cells, 46.9 mW in all)
[[goal]]
figure = "clock_skew_ns"
max = 0.060

[[goal]]
figure = "clock_latency_ns"
max = 0.300

[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 9900

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5

[[goal]]
figure = "power_mw"
max = 46.91
