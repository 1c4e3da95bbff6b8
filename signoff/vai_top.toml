# ============================================================================
# vai_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/vai_top.limits.toml", "signoff/vai_top.bumps.toml"]
design   = "designs/vai_top.json"
patience = 4

[files]
synth = "build/vai_top/synth.v"
odb   = "build/vai_top/final.odb"
gds   = "build/vai_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vai_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vai_top_shift.sdc"]

# Memories, with the project's own models
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Hardened partition, placed four times
[[macro]]
name = "vai_partition"
lef  = "build/vai_partition/views/vai_partition.lef"
gds  = "build/vai_partition/final.gds"
lib  = { slow = "build/vai_partition/views/vai_partition_SS.lib", fast = "build/vai_partition/views/vai_partition_FF.lib", typical = "build/vai_partition/views/vai_partition_TT.lib" }
# The partition's own full run, as scripts/release.sh writes it
report = "build/signoff_runs/release_vai_partition/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis; functional mode holds scan_en low. Each partition scan input is driven in the RTL by a top scan input and after stitching by the lock-up latch at the end of a top segment, so it differs between the netlists by design. It is held at 0 in both, since with scan_en low it is not read: the partition's own equiv and rtl checks hold only its scan_en and prove its outputs, registers and macro inputs equal with its scan inputs free, and the top's check proves each partition scan_en pin equal to the top's scan_en. The stitched wiring is tested by tests/scan/run.sh vai_top final, which shifts through every chain and lock-up latch"

# Registers that synthesis removed
[[retimed]]
registers = ["u_barycentric.u_mul.s1_sum"]
reason    = "synthesis removes bits 7:0 of the multiplier's first-stage sum and carry words: the carry word's low bits are constant zero, so the sum's low bits reach only product bits below those that the rounding reads; the rtl check's outputs item proves every output equal to the RTL"

# Lock-up latches between each top scan segment and its partition chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches, open while clk is low, hand each top segment to its partition chain half a cycle late; each drives only a partition scan input, which is read only while scan_en is high"

# Reserved tag bits
[[allow]]
what   = "constant_output"
names  = ["res_data[155]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[159]"]
reason = "bits 31:27 of the result tag are reserved and always zero (Interface, section 6.3)"
