include = "signoff/fulmar_mfa_acs8.limits.toml"
# The base with ECO 1 and 8 ACS units, flat, with twelve memories
patience = 3
design = "designs/fulmar_mfa_acs8.json"

[files]
synth = "build/fulmar_mfa_acs8/synth.v"
odb = "build/fulmar_mfa_acs8/final.odb"
gds = "build/fulmar_mfa_acs8/final.gds"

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
from = ["u_mfa.u_ring.u_snapshot.request", "u_mfa.u_ring.u_results.request"]
reason = "a four-phase request, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_mfa.u_ring.u_snapshot.acknowledge", "u_mfa.u_ring.u_results.acknowledge"]
reason = "a four-phase acknowledge, held until the request falls"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_mfa.u_ring.snapshot_held"]
reason = "the configuration snapshot is loaded when the request arrives and copied into the core only after the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_mfa.u_ring.result_held"]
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

# Committed views, written by make handoff and copied by make views
[[rebuilt]]
committed = "views/fulmar_mfa_acs8/*.lef"
built = "build/fulmar_mfa_acs8/handoff/*.lef"

[[rebuilt]]
committed = "views/fulmar_mfa_acs8/*.lib"
built = "build/fulmar_mfa_acs8/handoff/*.lib"

[[rebuilt]]
committed = "views/fulmar_mfa_acs8/*.sdc"
built = "build/fulmar_mfa_acs8/handoff/*.sdc"
