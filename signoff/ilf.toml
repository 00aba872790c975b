include = "signoff/ilf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/final/ilf_top.def"
gds = "build/flow/final/ilf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# Synthesis stores most registers as their complement, because every flop of the kit has an
# inverted output only, and the RTL check pairs registers by name and polarity. The project's
# equivalence step proves the stitched netlist equal to the RTL, and the equiv check proves
# the final netlist equal to the synthesized one. The two reset synchronizers are listed
# because in the layout of seq-1 the second stage of each holds its complement, which the
# check took for a difference.
[[retimed]]
registers = ["u_front.*", "u_back.*", "u_regs.*", "u_progress.*", "u_core_reset_sync.*", "u_reg_reset_sync.*", "flt_comp", "prog_rows_final", "prog_start_ctu_row", "alf_commit_index"]
reason = "synthesis keeps registers as their complement wherever that saves an inverter; the project's equivalence step proves the stitched netlist equal to the RTL"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.xfer_req", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.hold_we", "u_regs.u_port.hold_addr", "u_regs.u_port.hold_wdata"]
reason = "access held stable until acknowledged, taken when the request synchronizer says so"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data changes only as the acknowledge rises, taken when the acknowledge synchronizer says so"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins enter through a two-flop synchronizer of their own clock"

# hand-off views, renewed from make handoff
[[rebuilt]]
committed = "handoff/ilf_top.lef"
built = "build/flow/handoff/ilf_top.lef"

[[rebuilt]]
committed = "handoff/ilf_top_slow.lib"
built = "build/flow/handoff/ilf_top_slow.lib"

[[rebuilt]]
committed = "handoff/ilf_top_fast.lib"
built = "build/flow/handoff/ilf_top_fast.lib"

[[rebuilt]]
committed = "handoff/ilf_top_typical.lib"
built = "build/flow/handoff/ilf_top_typical.lib"
