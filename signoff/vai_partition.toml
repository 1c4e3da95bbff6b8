# ============================================================================
# vai_partition.toml : sign-off configuration of the attribute partition
# ============================================================================

include = ["signoff/vai_partition.limits.toml", "signoff/vai_partition.budget.toml"]
design  = "designs/vai_partition.json"

[files]
synth = "build/vai_partition/synth.v"
odb   = "build/vai_partition/final.odb"
gds   = "build/vai_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vai_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vai_partition_shift.sdc"]

# Memories, with the project's own models
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Bench at the partition ports
# The top reads setup_done_slot only together with setup_done, so its bench
# cannot see the partition pins between pulses. This bench drives one
# partition at its own ports and checks them in every cycle.
[[extra_bench]]
top      = "vai_partition_port_tb"
files    = ["tb/vai_partition_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +gaps=30"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis; functional mode holds scan_en low"
