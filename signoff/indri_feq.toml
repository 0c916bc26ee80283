include = "signoff/indri_feq.limits.toml"
design = "design.json"
patience = 4

# A stage other than the final one can be judged with -D stage=NAME.
[vars]
stage = "6_final"

[files]
synth = "build/indri_feq/1_synth.v"
odb = "build/indri_feq/$stage.odb"
gds = "build/indri_feq/$stage.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/lockup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/lockup.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# BOARD DRIVERS
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut16mA"

# BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_eg_*/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "the specification's 5 pF board load lies above the output pads' Liberty max_capacitance (2.1 pF for 16 mA at the slow corner) but inside their delay tables, which reach 15 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement, chain stitching and lockup latches are added by the flow after synthesis"

# POWER
[power]
workload = "test=workload"
# The workload run's full-load window: eight lines of upstream traffic at the specification's rate,
# 750 us between the bench's two marks. Outside it the run configures, resets and drains, and the
# whole run's average is not a full-load current for the drop.
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# The SRAM clock pins' energy at full load, as the workload run counts it by the enables' state at
# each edge (tests/power_ratios/macro_mw.py, the mean of each type's instances). The timer weighs
# the clock pin's states by each enable's duty as if they were independent, and so misses that
# the gated macro clock rises only with A_MEN high. Its own share of those pins stays in and is
# counted twice, which errs high.
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.859
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 1.367
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 1.427

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains or edges; each is gated by its source flop's clock net and is closed over the capture edge of the flop after it"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "raw chip reset on the SPI registers that outlive a frame; no frame runs during reset and none starts within 100 ns of its release (interface specification, Reset timing), so spi_sclk is stopped around the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset into the reset synchronizers of the core and link domains"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.control"]
modes = ["func", "bist"]
reason = "CONTROL.LINK holds the link domain in reset through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
modes = ["func", "bist"]
reason = "the TAP's asynchronous test reset, which IEEE 1149.1 releases with jtag_tck stopped or jtag_tms high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_egress_fifo.read_gray", "u_core.u_egress_fifo.write_gray", "u_core.u_ingress_fifo.read_gray", "u_core.u_ingress_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.request_seen"]
reason = "SPI request toggle into the core and its acknowledge back"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start_pulse", "u_core.u_mbist.done", "u_core.u_mbist.running"]
reason = "BIST start from the TAP, and BIST status back to it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress_fifo.storage", "u_core.u_egress_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.reg_address", "u_core.u_spi.reg_write", "u_core.u_spi.reg_write_data", "u_core.u_spi.read_hold"]
reason = "SPI request held until the next request and taken in the cycle that the synchronized toggle marks; the read answer is used only once the acknowledge has come back"

[[crossing]]
scheme = "static"
from = ["u_core.u_collar_*.fail", "u_core.u_collar_*.fail_address", "u_core.u_collar_*.fail_bit", "u_core.u_mbist.pass", "u_core.u_mbist.refused"]
to = ["u_core.u_tap.data_shift"]
reason = "BIST results, which stop changing before the synchronized done reaches the TAP; the tester captures them only after reading done"
