# Tern-DSS sign-off configuration
include = ["signoff/tern_dss.limits.toml", "signoff/tern_dss_bumps.toml"]
design = "design.json"
patience = 4

# Flow folder, which another run's folder can replace (-D work=build/NAME)
[vars]
work = "build/tern_dss"

[files]
synth = "$work/results/asap7/tern_dss/base/1_2_yosys.v"
odb = "$work/results/asap7/tern_dss/base/6_final.odb"
gds = "$work/results/asap7/tern_dss/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tern_dss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tern_dss_shift.sdc"]

# Kit SRAMs with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Bench runs beyond the twelve of design.json. They count for coverage and mutants, but not
# at a release.
[[extra_bench]]
top = "tern_dss_tb"
files = ["tb/tern_dss_bench_pkg.sv", "tb/interlaken_lane_source.sv", "tb/xgem_egress_monitor.sv", "tb/ahb_master.sv", "tb/tern_dss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=visit_tails"]

[[extra_bench]]
top = "tern_dss_tb"
files = ["tb/tern_dss_bench_pkg.sv", "tb/interlaken_lane_source.sv", "tb/xgem_egress_monitor.sv", "tb/ahb_master.sv", "tb/tern_dss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=long_frames"]

[[extra_bench]]
top = "tern_dss_tb"
files = ["tb/tern_dss_bench_pkg.sv", "tb/interlaken_lane_source.sv", "tb/xgem_egress_monitor.sv", "tb/ahb_master.sv", "tb/tern_dss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bad_header"]

[[extra_bench]]
top = "tern_dss_tb"
files = ["tb/tern_dss_bench_pkg.sv", "tb/interlaken_lane_source.sv", "tb/xgem_egress_monitor.sv", "tb/ahb_master.sv", "tb/tern_dss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drr_fours"]

# Scan is stitched after placement. Each scan_out passes through an AND with test_mode, so
# it stays low in the functional mode as in the RTL and is compared.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

# AHB-Lite inputs that the slave does not read, as the interface specification states
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every beat is a single transfer, so burst and protection are ignored; htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE or BUSY; no register stores write data above bit 12"

# Clock-domain crossings, each through a two-flop sync_bit or reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_pointer_gray", "g_lane[*].u_lane_rx.write_pointer_q", "u_lane_deskew.read_pointer_gray"]
reason = "Gray pointers of the lane elastic buffers; write_pointer_q is the top bit, which equals its Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_metaframe_sync.metaframe_locked", "g_lane[*].u_lane_rx.u_word_lock.word_locked", "u_lane_deskew.aligned", "u_lane_deskew.lane_lost"]
reason = "lane status levels, seen in hclk through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.*.u_handshake.request_q", "u_ahb_regs.*.u_handshake.acknowledge_q", "u_ahb_regs.g_lane_counter[*].u_overflow_handshake.request_q", "u_ahb_regs.g_lane_counter[*].u_overflow_handshake.acknowledge_q", "u_ahb_regs.u_core_handshake.request_q", "u_ahb_regs.u_core_handshake.acknowledge_q"]
reason = "toggles of the four-phase handshakes that carry configuration words and counter snapshots"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["g_lane_reset[*].u_lane_reset_core_sync.first_q", "g_lane_reset[*].u_lane_reset_sync.first_q"]
modes = ["func"]
reason = "each lane reset enters a reset_sync of its lane clock and one of core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane_reset[*].u_core_reset_lane_sync.first_q", "u_core_reset_sync.first_q"]
modes = ["func"]
reason = "the core reset enters a reset_sync of core_clk and one of each lane clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.first_q"]
modes = ["func"]
reason = "the AHB reset enters a reset_sync of hclk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane_reset[*].u_core_reset_lane_sync.second_q", "g_lane_reset[*].u_lane_reset_sync.second_q", "u_core_reset_sync.second_q"]
reason = "reset states of the lane and core domains, seen in hclk through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.*_crossing.hold_q", "u_ahb_regs.core_snapshot_q", "u_ahb_regs.g_lane_counter[*].snapshot_q", "u_ahb_regs.read_select_q"]
reason = "held words, taken by a register whose clock gate opens on the strobe of the handshake that carries them"
