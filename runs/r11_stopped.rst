R11 whole sign-off stopped by the x-default proof
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
b4dc093, the first commit with the fold queue, the emitter share, the
synchronous far-side clears and the shared tie cells together. Its flow met
timing (func slow setup +1.005 ns, func fast hold +0.039 ns after
extraction), and the sign-off groups that had ended when it was stopped
passed: lock, design, size, bench, coverage, placement, structure, grid,
antenna, crossings, parasitics, electrical, corners, slack, macros, equiv,
constrained, exceptions, sdc, power, routing and LVS.

At the same commit the continuous-integration run failed one step, the
project's x-default proof::

   x-defaults: 11 x constants (88 bits) in reference.v
   x-defaults: FAIL an x reaches 9 points, such as:
     u_accumulator.stage_label[0].d

The fold queue of 24 entries was read with its 5-bit pointer as an array
index, so the RTL's reference netlist held an x for the unused pointer values
24 to 31. The proof holds in every state, reachable or not, so it cannot
accept that x, and the equivalence job's setting that lets the netlist take
any value where the reference has an x was no longer shown to be sound. The
run was stopped about 40 minutes in, before DRC ended and before the mutant
and gate-level groups, and wrote no ``runs/signoff.csv``. Commit a722181
selects the head entry by entry with a default of 0, the proof passes, and
run R12 repeats the whole sign-off on that RTL.
