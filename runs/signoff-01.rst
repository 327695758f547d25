signoff-01: first whole sign-off of both levels
===============================================

The sign-off command ran whole on the slice (commit 5c5f15b) and then on the
top (commit 5fdc331), both at 1.156 ns, on the layouts of the last
``make layout``. The slice passed 23 checks and the top 23::

    fle_slice: SIGNOFF FAIL: 23 passed; failed: bench, coverage, mutants, gatesim
    fle_top:   SIGNOFF FAIL: 23 passed; failed: bench, coverage, mutants, gatesim, crossings, levels

    fail run/test=park: port 0 tag 0008 ... got HIT handle 000037 status 74,
         expected FILLED handle 000037 flags 1d
    fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[3]
         (asynchronous) to u_slice3.scan_in[0] (core_clk)
    fail levels fle_slice: build/signoff/fle_slice/report.json says FAIL

The park run fails because the top holds at most 8 lookups per slice and
direction outstanding, parked ones included, so later lookups of a pending
flow wait at the top and return HIT or fetch again. Coverage and mutants do
not run while a run fails, and gatesim fails on the same run. The top's scan
inputs 0 to 3 became asynchronous inputs once func mode bounded them by the
shift period; the configuration now lists them as a static crossing, and a
run of the crossings check alone then passed (10 of 10 items).

============================ =========== ===========
figure                       slice       top
============================ =========== ===========
setup slack at SS (ps)       +255.6      +93.3
hold slack at FF (ps)        +11.0       +10.0
clock skew (ps)              21.0        46.3
clock slew at TT (ps)        26.8        23.7
power (mW)                   74.4        328.8
static IR drop               0.33%       1.68%
DRC violations               0           0
die area (um2)               22,939      159,026 (outer box)
============================ =========== ===========

Not judged in this run: coverage and mutants, and the B0 period.
