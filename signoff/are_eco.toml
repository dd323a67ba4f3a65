# Mirabilite-ARE, bright-target revision: an ECO on the routed base
include = ["signoff/are.limits.toml", "signoff/are.sources.toml"]
design = "$build/design.json"

# make signoff gives the ECO's build folder and the base's
[vars]
build = "build/are_eco"
base = "build/are"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time LEF copies give the SRAM inputs antenna gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_ram/addr0*", "*u_ram/addr1*", "*u_ram/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no cell of the kit meets; the SDC's limit holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned, so the byte offset is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins; each reset asserts at once and releases through the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode takes the reset ports straight to the flops, around their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_reg", "u_regs.apb_ack_reg", "u_regs.core_alive_reg"]
reason = "request and acknowledge of the four-phase APB handshake, and the core's out-of-reset flag, each through a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write_reg", "u_apb.hold_addr[*]_reg", "u_apb.hold_wdata[*]_reg"]
to = ["u_regs.request_write_reg", "u_regs.request_word[*]_reg", "u_regs.request_data[*]_reg"]
reason = "APB hold registers, loaded only while the request is low and captured once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_err_reg", "u_regs.apb_rdata[*]_reg"]
to = ["u_apb.pslverr_reg", "u_apb.prdata[*]_reg"]
reason = "core-side read data and error, held while the acknowledge is high and taken by the APB side when the synchronized acknowledge rises"

[[allow]]
what = "constant_output"
names = ["res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]"]
reason = "bits 7 to 3 of the result word are zero in the interface's result format"

# Macros, pins, grid and clock tree stay as the base has them, and every base cell stays in its place.
[frozen]
start = "$base/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cfg_bright_exp*", "u_corr.line_excluded_reg"]
reason = "the rule's cells take free sites of the routed base, whose cells keep their places; the six exponent flip-flops and the line test register are new sinks of existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
