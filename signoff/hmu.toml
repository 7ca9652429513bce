include = "signoff/hmu.limits.toml"
design = "design.json"

# the layout's folder, which a run may point at a copy (-D layout=FOLDER)
[vars]
layout = "build/flow"
synthesis = "build/synth"

[files]
synth = "$synthesis/hmu.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the functional constraints of both grades share one body and differ only
# in the core period, in ps
[[mode]]
name = "func"
sdc = ["constraints/hmu_func.sdc"]
vars = { CLK_CORE_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/hmu_shift.sdc"]

# drivers and loads at the controller top, from the integration notes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan chains are stitched after placement; the RTL carries the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

# clock-domain crossings of the record FIFO and its reset handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.read_gray"]
reason = "Gray pointers of the record FIFO, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.fabric_reset_flag", "u_ingress.hold_ack", "u_ingress.core_hold", "u_ingress.core_reset_flag"]
reason = "level signals of the reset handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry*"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "reset pins, each synchronized in its own domain"

# released hand-off views, compared with the ones rebuilt from the layout
[[rebuilt]]
committed = "views/hmu.lef"
built = "build/views/hmu.lef"

[[rebuilt]]
committed = "views/hmu_*.lib"
built = "build/views/hmu_*.lib"

# reserved bits of both record slots
[[allow]]
what = "unread_input"
names = ["rec_data[40]", "rec_data[41]", "rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]"]
reason = "bits 59:40 of each record slot are reserved and ignored, as the interface states, so the FIFO does not store them"

# forwarding of back-to-back updates to one table word (DR-12)
[[fault]]
patch = "tests/cases/fault_forwarding.patch"
fails = "bench:run/test=review_exact,seed=11"

# replay of old record FIFO beats after a fabric reset alone (R2-2)
[[fault]]
patch = "tests/cases/fault_fifo_replay.patch"
fails = "bench:run/test=resets,seed=8"

# a relink that starts before the one ahead of it has written its words (DR-2)
[[fault]]
patch = "tests/cases/fault_relink_overlap.patch"
fails = "bench:run/test=review_lists,seed=9"

# a clearing write of DROPPED that loses a drop in the same cycle (DR-20)
[[fault]]
patch = "tests/cases/fault_drop_clear.patch"
fails = "bench:run/test=registers,seed=5"

# a core reset that leaves STATUS.DROP set
[[fault]]
patch = "tests/cases/fault_drop_reset_kept.patch"
fails = "bench:run/test=registers,seed=5"

# a write to DROPPED that leaves STATUS.DROP set
[[fault]]
patch = "tests/cases/fault_drop_never_cleared.patch"
fails = "bench:run/test=registers,seed=5"

# walk_start inverted from its reset value on, so that walks start at
# rest and STATUS.IDLE toggles
[[fault]]
patch = "tests/cases/fault_walk_start_reset.patch"
fails = "bench:run/test=resets,seed=8"

# the core reset flag taken as always set, so that a fabric reset alone
# clears the FIFO write pointer and the hold ends late
[[fault]]
patch = "tests/cases/fault_core_reset_seen.patch"
fails = "bench:run/test=resets,seed=8"

# the descriptor output register reset one cycle late, so that desc_valid
# falls a core edge after the edge that the interface states
[[fault]]
patch = "tests/cases/fault_egress_reset_late.patch"
fails = "bench:run/test=resets,seed=8"

# the candidate lists' visible count kept through a core reset, so that
# descriptors of before the reset can leave after it
[[fault]]
patch = "tests/cases/fault_lists_kept.patch"
fails = "bench:run/test=resets,seed=8"
