# RELEASE 1.1
# Release 1.0 (signoff/merseburg_eqt.toml) with the functional ECO of eco/tap_zero: tap_data
# reads zero while tap_valid is low. The design is the patched RTL, which make eco-tap-zero-rtl
# writes under build/eco_tap_zero, and the layout is the ECO stage's database, which starts from
# release 1.0's final database. Modes, macros, crossings, scan and structure entries are
# release 1.0's, repeated here since an included configuration can't be overridden.
include = "signoff/merseburg_eqt.limits.toml"
design = "build/eco_tap_zero/design.json"

# The ECO's build folder, and release 1.0's flow folder, whose final database is the start.
[vars]
eco = "build/eco_tap_zero"
flow = "build/flow"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# CROSSINGS, LANE BUFFERS
# Synthesis names each lane's write_gray register after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.u_write_gray_sync.async_in", "g_lane[*].u_elastic_buffer.read_gray"]
reason = "The write and read pointers cross in Gray code into two-flop synchronizers, so each pointer step changes one bit."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.overflow_toggle"]
reason = "The overflow flag is a toggle that holds between events, and the core turns each change into one pulse after its synchronizer."

# CROSSINGS, AHB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["host_request", "core_acknowledge"]
reason = "Request and acknowledge form a four-phase handshake, so each level holds until the other side has seen it."

# Synthesis merges core_active into dec_ready, which has the same reset and value.
[[crossing]]
scheme = "synchroniser"
from = ["dec_ready"]
reason = "The core-active flag changes only with core reset, and the AHB side synchronizes it before it chooses between a transfer and an ERROR response."

[[crossing]]
scheme = "qualified"
from = ["host_address", "host_write", "host_write_data"]
reason = "Address and write data are held from before the request until the acknowledge returns, and the core takes them only while the synchronized request is high."

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
to = ["hrdata"]
reason = "Read data is loaded as the access starts and held until the next access, and the AHB side takes it only on the synchronized acknowledge."

# CROSSINGS, RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n*", "hresetn"]
modes = ["func"]
reason = "Each reset pin is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it clears."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*", "hresetn"]
modes = ["shift"]
reason = "In shift test_mode bypasses the reset synchronizers, so the reset pins act directly and the tester holds them while the chains shift."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the 13 chains are added in the layout, and the RTL ties scan_out low until then."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The slave never pipelines transfers, so it treats BUSY as IDLE and SEQ as NONSEQ and decodes only htrans[1]."

# ECO
# Release 1.0's final database is the start.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = ["tap_data*"]
reason = "The 160 tap registers take their names in the patched synthesis (tap_data_held), in the same places, with the same masters, clock and nets. The RTL comparison matches registers by name, and with the release 1.0 names it paired other registers wrongly (run Z1). Release 1.0 named these registers tap_data[i], as the 160 tap_data ports are named, so the pattern also exempts those ports from the ports, pins and pin_order items. The ports, pins and order of tap_data are shown unchanged by the LEF comparison of the two releases' views (make check-tap-zero-views)."

# The goals are derived in doc/eco_tap_zero.rst (Goals). Sign-off counts each renamed register
# as removed and added, so 160 of the added cells and all the removed ones are the renamed tap
# registers, and the 169 new cells make up the rest. The route released 16 held nets besides the
# 330 changed ones (run Z4).
[[goal]]
figure = "cells_added"
max = 329

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 346
