Directed testbench for a store address after a load
====================================================

Runs: ``make bench`` on commit 367cf11, which adds tests/record_known_tb.sv, and on
a scratch copy of it with one condition of rtl/record_array.sv inverted by hand (line 118,
``end else if (update_here[i]) begin`` changed to ``end else if (!(update_here[i])) begin``). Then
``.ci/run`` on a clean checkout of 367cf11 with an empty HOME, whose function step is
``signoff run signoff/midships_stb.toml --only lock,design,bench,mutants,coverage`` on the
unchanged RTL (build/ci/function).

Cause
-----

A record is allocated in the cycle after its load is accepted (cycle u), and learns in cycle u+2
whether the load matched a store. The interface specification, section Records and inversions,
counts a hit as older only for a store address accepted in u+1, while the match is not yet known
to the check. With line 118 inverted, the record keeps its match unknown for one cycle more, so a
store address in u+2 that is older than the version the load read is reported as an inversion,
four cycles later. The twelve runs of the testbench never send such a store in that cycle, and all
twelve pass with the fault in. The fault is not among the 30 plus 20 mutants of the sign-off's
draw.

Fix
---

No design change. A directed testbench, tests/record_known_tb.sv, is listed in the sign-off
configuration as an extra bench and runs in ``make bench`` after the twelve runs. Each case starts
from a core reset, opens region 0, and sends store V (seq 5, both halves, all eight bytes), a load
at position 10 on the same word, and the address half of a store S on that word (four bytes) in
cycle u+d. S is seq 2 (older than V) or seq 7 (between V and the load), and d runs from 0 to 5 on
both load ports, so 24 cases. Every case checks the load's response in u+4 and the inversion
reports, with their cycle, bundles, port and region. A report is expected for S at seq 2 only in
u+1+4, and for S at seq 7 in u+d+4 for d from 1 to 5. For d = 0, S at seq 7 is visible to the load,
which is replayed for partial cover (cause 5). A run with another test name ends in
``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - RTL with line 118 inverted
   * - the twelve runs of the testbench
     - 12 of 12 ``BENCH PASS``
     - 12 of 12 ``BENCH PASS``
   * - S at seq 2, address in u+2, port 0 and port 1
     - pass, no report
     - FAIL, one report in u+6
   * - the other 22 cases
     - pass
     - pass
   * - ``+test=record_known``
     - ``BENCH PASS`` (24 cases)
     - ``BENCH FAIL 2 mismatches over 24 cases``

Lines from the run with line 118 inverted::

    case ld0 S=seq 2 address in u+2: forwarded from seq 5, report none: FAIL
      mismatch: 1 reports in cycles u+6..., expected none
    case ld1 S=seq 2 address in u+2: forwarded from seq 5, report none: FAIL
      mismatch: 1 reports in cycles u+6..., expected none
    BENCH FAIL 2 mismatches over 24 cases

Lines from the function step of that CI run, which gave 8 passed, 0 failed in 394 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 388 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL midships_stb (not signed off): 5 passed; not run: gatesim, size, (list cut here)

The sign-off's bench step runs only the twelve runs of the testbench. The directed testbench runs
in its coverage and mutants steps (24 cases and ``BENCH PASS`` in coverage/line1 and
mutants/bench1 of build/ci/function), so in CI and in ``make signoff``, and in ``make bench``. As
``signoff help function`` states, it does not count at a release, so the coverage and mutant
figures of ``signoff run --release`` rest on the testbench alone. The figures are unchanged: 29 of 30 mutants caught over all modules, 20 of 20 in
control logic, 100% of lines and branches. The survivor at rtl/region_ctrl.sv line 82 remains, as
in runs/bench_mutants.rst. The fault at line 118 was applied by hand and is not in the draw, so the
draw's figures do not show it.
