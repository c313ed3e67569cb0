include = "signoff/dunleer_rrl.limits.toml"
name = "dunleer_rrl_eco"
design = "build/$eco/eco_src/design.json"

[vars]
base = "dunleer_rrl"
eco = "dunleer_rrl_eco"

[files]
synth = "build/$eco/1_synth/dunleer_rrl.v"
odb = "build/$eco/6_finish/6_final.odb"
gds = "build/$eco/6_finish/6_final.gds"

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
reason = "scan registers are swapped in after the floorplan and the eight chains are stitched after global placement; the ECO's registers join the chain of their neighbour"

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

[[allow]]
what = "unread_input"
names = [
  "s_axis_tuser[0]", "s_axis_tuser[1]", "s_axis_tuser[2]", "s_axis_tuser[3]", "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]",
  "s_axis_tuser[32]", "s_axis_tuser[33]", "s_axis_tuser[34]", "s_axis_tuser[35]", "s_axis_tuser[36]", "s_axis_tuser[37]", "s_axis_tuser[38]", "s_axis_tuser[39]",
  "s_axis_tuser[40]", "s_axis_tuser[41]", "s_axis_tuser[42]", "s_axis_tuser[43]", "s_axis_tuser[44]", "s_axis_tuser[45]", "s_axis_tuser[46]", "s_axis_tuser[47]",
  "s_axis_tuser[48]", "s_axis_tuser[49]", "s_axis_tuser[50]", "s_axis_tuser[51]", "s_axis_tuser[52]", "s_axis_tuser[53]", "s_axis_tuser[54]", "s_axis_tuser[55]",
  "s_axis_tuser[56]", "s_axis_tuser[57]", "s_axis_tuser[58]", "s_axis_tuser[59]", "s_axis_tuser[60]", "s_axis_tuser[61]", "s_axis_tuser[62]", "s_axis_tuser[63]",
  "s_axis_tuser[64]", "s_axis_tuser[65]", "s_axis_tuser[66]", "s_axis_tuser[67]", "s_axis_tuser[68]", "s_axis_tuser[69]", "s_axis_tuser[70]", "s_axis_tuser[71]",
  "s_axis_tuser[128]", "s_axis_tuser[129]", "s_axis_tuser[130]", "s_axis_tuser[131]", "s_axis_tuser[132]", "s_axis_tuser[133]", "s_axis_tuser[134]", "s_axis_tuser[135]",
  "s_axis_tuser[136]", "s_axis_tuser[137]", "s_axis_tuser[138]", "s_axis_tuser[139]", "s_axis_tuser[140]", "s_axis_tuser[141]", "s_axis_tuser[142]", "s_axis_tuser[143]",
  "s_axis_tuser[144]", "s_axis_tuser[145]", "s_axis_tuser[146]", "s_axis_tuser[147]", "s_axis_tuser[148]", "s_axis_tuser[149]", "s_axis_tuser[150]", "s_axis_tuser[151]",
  "s_axis_tuser[152]", "s_axis_tuser[153]", "s_axis_tuser[154]", "s_axis_tuser[155]", "s_axis_tuser[156]", "s_axis_tuser[157]", "s_axis_tuser[158]", "s_axis_tuser[159]",
]
reason = "the bucket hash takes only the client prefix (an IPv4 /24 or an IPv6 /56), and answers take their UDP ports from the frame"

# the base's routed database, as signed off
[frozen]
start = "build/$base/6_finish/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = [
  "request_status[2]*", "u_front.u_hash.walk_record_status[2]*", "u_front.u_hash.h1_record_status[2]*",
  "u_front.u_hash.pending[140]*", "u_lookup.queue_entry[*][59]*", "u_lookup.verdict_status[2]*",
  "u_registers.status[4]*",
]
reason = "the ten registers of the label type status (bit 2 of the walker status code through the hash unit, the request queue and the verdict, and the sticky STATUS bit 4) are new clock sinks, each on the clock leaf of its nearest register of the same clock gate and after that register in its scan chain; no base cell is moved"

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 200
