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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while shifting every flop takes SI, so the reset synchronizers do not sample the reset inputs"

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
