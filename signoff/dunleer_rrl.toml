include = "signoff/dunleer_rrl.limits.toml"
design = "design.json"

[files]
synth = "build/dunleer_rrl/1_synth/dunleer_rrl.v"
odb = "build/dunleer_rrl/6_finish/6_final.odb"
gds = "build/dunleer_rrl/6_finish/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dunleer_rrl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dunleer_rrl.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and the eight chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_level", "request_level", "u_reset.cfg_rst_n_cfg", "u_reset.clk_busy"]
reason = "levels of the four-phase register port handshake and the state of each reset, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_address", "request_write_data", "response_data"]
reason = "held stable from before the handshake level changes until after its synchronized copy is seen"
