include = ["signoff/hsb.limits.toml", "signoff/hsb_power.toml"]
design = "design.json"

[files]
synth = "build/hsb/1_synth.v"
odb = "build/hsb/6_final.odb"
gds = "build/hsb/6_final.gds"

# POWER
# Power is judged on the sustained hits of the workload run, 20 core cycles inside
# each end of that phase. scripts/hit_window.sh finds the phase and prints these times.
[power]
from_ns = 1507
to_ns = 3391

[[goal]]
figure = "power_mw"
max = 78

# MODES
[[mode]]
name = "fast"
sdc = ["constraints/hsb_fast.sdc"]

[[mode]]
name = "powersave"
sdc = ["constraints/hsb_powersave.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_shift.sdc"]

# MACROS
# The kit's models of these macros are stubs or have other ports, so ours stand in.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, so only the layout connects scan_in and scan_out"

# PORT ENVIRONMENT
# Neighbour blocks drive and load every port, clocks included, through a buffer at their edge.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The ready and rate ports take the budget of their interface in the other direction.
[[timing.port]]
name = ["dec_ready", "dec_rate"]
modes = ["fast"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["dec_ready", "dec_rate"]
modes = ["powersave"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["dm_ready"]
modes = ["fast"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["dm_ready"]
modes = ["powersave"]
output_ns = [0.0, 0.542]

# core_rate goes to all three neighbours and takes the largest of their budgets.
[[timing.port]]
name = ["core_rate"]
modes = ["fast"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["core_rate"]
modes = ["powersave"]
output_ns = [0.0, 0.746]

[[timing.port]]
name = ["irq"]
modes = ["fast", "powersave"]
output_ns = [0.0, 0.625]

# In function a chain's ports take at least the dematcher budget against the tree of its end flop.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["fast"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["powersave"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# In shift every port keeps at least the fast dematcher budget against scan_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst has ID 0 and is INCR of 16 beats of 8 bytes, so these attributes are fixed"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "every burst starts on a 128-byte line"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has these bits; the block identity sets only bits 27 and 30 above BASE's 25 bits"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid"]
reason = "every burst uses ID 0, so the response IDs are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "IDLE and BUSY differ only in htrans[0] and both start no transfer; no register is wider than BASE's 25 bits"

[[allow]]
what = "unread_input"
names = ["sch_data[17]", "sch_data[18]", "sch_data[19]", "sch_data[20]", "sch_data[21]", "sch_data[22]"]
reason = "the widest payload, a PREFETCH line index, ends at bit 16"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "domain resets, asserted asynchronously and released on the third edge by their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_q[2]", "u_fab_reset_sync.stage_q[2]"]
reason = "each domain's synchronized reset, seen by the other domain through a two-stage synchronizer so that the flush handshake and the register access handshake know a reset of both domains from a reset of one"

[[crossing]]
scheme = "synchroniser"
from = ["dm_rate", "sch_rate", "dec_rate"]
reason = "neighbour rate levels, which move only during a rate change while the ports are held, through the rate controller's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl.select_lo", "u_clock_switch.hi_enable_q", "u_clock_switch.leg_select_q"]
reason = "clock switch request and leg flops, each seen on the other leg or on the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_q", "u_cfg_bridge.ack_q", "u_cfg_bridge.event_request_q", "u_cfg_bridge.event_seen_q", "u_ahb_slave.rate_request", "u_ahb_slave.rate_target", "u_rate_ctrl.rate_ack", "u_line_engine.flush_req", "u_axi_master.cmd_rd_clear", "u_axi_master.fabric_ready"]
reason = "levels of four-phase handshakes, the rate target and fabric_ready. The requests and acknowledges of register accesses, rate changes and the flush are held until the other side answers. A fabric reset alone keeps those of the fabric side, and only a reset of both sides clears them. The fabric side of each event handshake follows the request a cycle later and a fabric reset clears it, so an event that the reset cleared from EVENTS can be set again. RATE changes only by a write, which is refused while a change is under way, or by a fabric reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl.rate_busy", "u_rate_ctrl.ports_open", "u_sched_port.release_busy", "u_clock_switch.u_sync_active.q"]
reason = "core status levels read by the fabric registers, which hold for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.f_addr", "u_ahb_slave.f_wdata", "u_ahb_slave.f_write"]
to = ["u_cfg_bridge.c_addr", "u_cfg_bridge.c_wdata", "u_cfg_bridge.c_write"]
reason = "register access words, loaded only while the access handshake is idle and so held from the rise of the request until the acknowledge has fallen, through a fabric reset, which clears neither them nor the request, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.rdata_hold_q", "u_cfg_bridge.error_hold_q"]
to = ["u_cfg_bridge.f_rdata", "u_cfg_bridge.f_error"]
reason = "register read answers, held while the acknowledge is up and loaded on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.words_q", "u_resp_fifo.words_q"]
to = ["u_cmd_fifo.rd_data", "u_resp_fifo.rd_data"]
reason = "FIFO words in flops, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.*", "u_resp_fifo.*", "u_wb_fifo.*", "u_fill_fifo.*"]
reason = "FIFO pointers in Gray code, the only crossings of the FIFOs that the entries above leave; synthesis merges a Gray top bit with the binary top bit under either name"

# OWN CHECKS
[[fault]]
name = "floorplan_pin_and_notch"
build = "openroad -exit -no_init tests/faults/damage_floorplan.tcl"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL pin_sides: 1 ports off their edge dm_valid"
needs = ["build/hsb/4_place.odb"]

[[fault]]
name = "lef_into_notch"
build = '''sed -i 's/^  OBS$/  OBS\n    LAYER M3 ;\n      RECT 200 150 201 151 ;/' build/hsb/views/hsb.lef'''
command = "openroad -exit -no_init scripts/check_lef.tcl"
says = "FAIL notch: 1 shapes in the notch"
needs = ["build/hsb/6_final.odb", "build/hsb/views/hsb.lef"]

[[fault]]
name = "spare_moved"
build = "openroad -exit -no_init tests/faults/spare_moved.tcl"
command = "openroad -python -exit -no_splash -no_init scripts/spare_report.py"
says = "FAIL moved: spare_c000_inv0, +0.540 um in x and +0.000 um in y"
needs = ["build/hsb/6_final.odb", "build/hsb/reports/spares_inserted.txt", "build/hsb/reports/spare_clusters.txt"]

# HAND-OFF VIEWS
# make views builds them from the final database, and the committed copies
# must equal them.
[[rebuilt]]
committed = "views/hsb.lef"
built = "build/hsb/views/hsb.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/hsb/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/hsb/views/*.sdc"

# The digest of every instance, fill included, with the tool versions and
# the platform files' checksums, holds a rebuild to the released base.
[[rebuilt]]
committed = "views/hsb_instances.txt"
built = "build/hsb/views/hsb_instances.txt"

# COVERAGE
# Only code that no legal input reaches is excluded.
[[coverage.exclude]]
module = "hsb_line_engine"
text = ["end else if (give_up) begin"]
reason = "give_up needs all four ways of the set held by MSHRs, which takes all four MSHRs. STEP_CHECK goes back to idle when no MSHR is free, and no MSHR is allocated between STEP_CHECK and STEP_DECIDE."

[[coverage.exclude]]
module = "hsb_line_engine"
text = ["default: begin"]
reason = "The sequencer's default arm, since step only takes the thirteen STEP_ codes. The other two default arms of this module are the FLUSH_RUN and RECEIVE_INSTALL states, which every run reaches, so the text matches only the sequencer's arm while they stay covered."
