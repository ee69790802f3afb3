include = ["signoff/suni_ibc.limits.toml", "signoff/suni_ibc.sources.toml"]
design = "designs/suni_ibc.json"

# The flat top is about nine times the partition, so every tool gets twice its time.
patience = 2

# The partition's views; CI points this at the views of its placed partition.
[vars]
partition_views = "build/flow/ibc_window/views"

[files]
synth = "build/flow/suni_ibc/synth/suni_ibc.v"
def = "build/flow/suni_ibc/results/asap7/suni_ibc/base/6_final.def"
gds = "build/flow/suni_ibc/results/asap7/suni_ibc/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "ibc_window"
lef = "$partition_views/ibc_window.lef"
gds = "build/flow/ibc_window/results/asap7/ibc_window/base/6_final.gds"
lib = { slow = "$partition_views/ibc_window_slow.lib", typical = "$partition_views/ibc_window_typical.lib", fast = "$partition_views/ibc_window_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/suni_ibc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "func_off"
sdc = ["constraints/suni_ibc.sdc"]
vars = { SIGNOFF_MODE = "func_off" }

[[mode]]
name = "shift"
sdc = ["constraints/suni_ibc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]"]
reason = "a transfer is taken when HTRANS[1] is set (NONSEQ or SEQ), so HTRANS[0] has no use; bits 10 and 11 are reserved in every register (the frame base keeps its low 12 bits at zero and the picture width has 10 bits), so no register stores them"
