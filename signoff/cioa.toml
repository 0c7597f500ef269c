include = ["signoff/cioa.limits.toml", "signoff/cioa_common.toml"]
design = "design.json"

# The flat layout with its fill holds over 200,000 instances.  The constraint
# audits advance about 4.4 s a port on the routed layout (runs/audit_time.rst),
# about 85 minutes for each mode they audit, and a first clocks run was
# stopped by its own limit of 50 minutes at patience 3; patience 12 gives
# such a check 200 minutes, over twice the measured need
patience = 12

[files]
synth = "build/flow/results/asap7/cioa/base/1_2_yosys.v"
def = "build/flow/results/asap7/cioa/base/6_final.def"
gds = "build/flow/results/asap7/cioa/base/6_final.gds"

# The testbench holds each transmit group's data to its forwarded clock's edges
[[fault]]
patch = "tests/cases/tx_forward/data_late.patch"
fails = "bench"

# The testbench judges each group's first word after the restart, and the time
# from the release to the restart
[[fault]]
patch = "tests/cases/bench/first_word_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench/restart_late.patch"
fails = "bench"

# The testbench holds a write stream's header flits to two write-backs each
# while they wait (fast_home, with core_clk started 0.833 ns late)
[[fault]]
patch = "tests/cases/bench/write_back_slot_not_kept.patch"
fails = "bench"

# The testbench sends one Align look-alike word in one group while the aligner
# searches, and needs one of the partner's first alignment flits taken
[[fault]]
patch = "tests/cases/bench/wait_never_counted.patch"
fails = "bench"

# The testbench sends one look-alike word in the partner's last line before its
# link reset, and needs one link reset at each side
[[fault]]
patch = "tests/cases/bench/alignment_reported_at_lock.patch"
fails = "bench"
