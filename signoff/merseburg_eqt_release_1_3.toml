# RELEASE 1.3
# Release 1.2's RTL with two mends, a window's target bank by tag and sequence number and the LMS
# settings of a window taken in one cycle (eco/release_1_3/rtl.patch), placed and routed again by
# release 1.2's flow (flow/recovery.mk). The chip sees release 1.1's pins, outline and timing at
# the pins, as with release 1.2, and release 1.2's power and area goals stand. Modes, macros,
# crossings, scan and structure entries are release 1.0's, repeated here since an included
# configuration can't be overridden.
include = "signoff/merseburg_eqt.limits.toml"
design = "build/release_1_3/design.json"

# Release 1.3's build folder, and release 1.0's flow folder, whose floorplan stage placed the pins.
[vars]
recovery = "build/release_1_3/layout"
flow = "build/flow"

[files]
synth = "$recovery/synth.v"
odb = "$recovery/final.odb"
gds = "$recovery/final.gds"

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

# DROP-IN REPLACEMENT
# Release 1.0's pin-placed floorplan is the start, so that the LEF of every release is the same.
[frozen]
start = "$flow/2_3_pins.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 replaces releases 1.1 and 1.2 in the chip, so its ports, pin shapes and order, die and core must be release 1.0's."

# GOALS
# Release 1.2's, derived in doc/recovery.rst (Targets and goals) from release 1.1's figures: standard-cell
# power (power_mw less macro_power_mw, 24.617 mW) at least 10% lower, and cell area (6,384.7
# um2) at least 5% lower.
[[goal]]
figure = "power_mw"
max = 87.200

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.155

[[goal]]
figure = "cell_area_um2"
max = 6065.4
