include = "signoff/dace_spf.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
layout = "build/dace_spf_eco/final.def"

[files]
synth = "build/dace_spf_eco/synth.v"
def = "$layout"
gds = "build/dace_spf_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the block as the chip top placed it: ports, pin shapes, pin order and outline of release 1.0
[frozen]
start = "build/dace_spf/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the beyond-bounds scenes of the bench: no link stall in their windows, every bounded flush within the bound
[[goal]]
figure = "bench_max_beyond_stall_cycles"
max = 0

[[goal]]
figure = "bench_max_beyond_flush_cycles"
max = 1100

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.read_gray", "u_pixel_fifo.write_gray", "u_spot_fifo.read_gray", "u_spot_fifo.write_gray", "u_union_find.core_ready"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, and the core's ready level after the parent table clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.clear_request", "u_pixel_fifo.clear_done", "u_spot_fifo.clear_request", "u_spot_fifo.clear_done"]
reason = "clear request of each FIFO's write side and the other side's answer, levels that each hold until the far side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.storage"]
to = ["u_pixel_fifo.beat_data", "u_pixel_fifo.beat_mark"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_spot_fifo.storage"]
to = ["u_spot_fifo.data_reg"]
reason = "FIFO words of whole records, read only once the synchronized record pointer shows the record written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-flop synchronizer in each domain they reach"
