include = "signoff/ipred.limits.toml"
design = "design.json"

# About 200,000 placed cells: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/ipred/1_synth.v"
odb = "build/ipred/8_final.odb"
gds = "build/ipred/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_64x256"
lef = "build/mem/fakeram7_64x256.lef"
lib = { typical = "build/mem/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

# The AHB reset is released on fabric_clk like the bus itself, so it has the AHB budget.
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.25]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into nine chains after global placement"
