include = "signoff/fulmar_mfa.limits.toml"
# A flat design of about 75,000 cells with twelve memories
patience = 3
design = "designs/fulmar_mfa_eco1.json"

[files]
synth = "build/eco1/synth/fulmar_mfa/synth.v"
odb = "build/fulmar_mfa_eco1/final.odb"
gds = "build/fulmar_mfa_eco1/final.gds"

# ECO 1 on the routed database that make route builds
[frozen]
start = "build/fulmar_mfa/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Goals from the ECO plan (runs/eco1.rst): 93 cells with room for
# diodes, no cell moved, and 149 nets routed again with the neighbours
# that the router takes up while it repairs its own violations
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so the tester drives every reset pin of a domain from its port"

# Handshake request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot.request", "u_ring.u_results.request"]
reason = "a four-phase request, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot.acknowledge", "u_ring.u_results.acknowledge"]
reason = "a four-phase acknowledge, held until the request falls"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_held"]
reason = "the configuration snapshot is loaded when the request arrives and copied into the core only after the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_ring.result_held"]
reason = "the result set is loaded with the request and copied into the ring registers only after the request is synchronized"

# Coverage
[[coverage.exclude]]
module = "mfa_sample_in"
text = ["if (pop & (occupancy == 2'd2)) begin", "if (push & (occupancy_next == 2'd2)) begin"]
reason = "the second skid entry never fills, because smp_ready is low in the cycle after a first beat is taken and the capture pair cannot fill in the middle of a burst (proved by k-induction in make formal, the skid proof)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after global placement"

# Layout decks
# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# Committed views of the edited database, written by make handoff and
# copied by make eco-views
[[rebuilt]]
committed = "views/eco1/fulmar_mfa/*.lef"
built = "build/fulmar_mfa_eco1/handoff/*.lef"

[[rebuilt]]
committed = "views/eco1/fulmar_mfa/*.lib"
built = "build/fulmar_mfa_eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/eco1/fulmar_mfa/*.sdc"
built = "build/fulmar_mfa_eco1/handoff/*.sdc"
