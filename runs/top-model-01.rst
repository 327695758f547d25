top-model-01: max and min models of the top, with the derates
==============================================================

Release 1.1 hands off one timing model of the top per corner and revision,
written by OpenSTA's model writer. Its arcs carry none of the derates of our
constraints, and each output has one clock-to-output arc, from its latest
path. ``make check-top-model`` therefore compared it with the flat top
without derates and left output hold out; the integration notes gave output
hold as up to 86 ps optimistic at SS. A chip's integrator who closed hold at
our outputs on that model would have closed it on a false figure.

The packet now has a max model and a min model for each corner, with the
derates inside every arc, and the check compares all 16 port groups with the
flat top and its derates. The A0, B0 and C0 layouts and sign-off results of
release 1.1 were only read (the release build's ``layout``, ``layout_b0``,
``layout_c0`` and ``liberty`` folders); nothing was laid out or signed off.

Before
------

Read as a chip would read it, against the flat top with the constraints'
derates, the release model was optimistic in every family. Largest
difference, model less flat top, from the check logs of release-1.1:

========= ========= =============== =============== =============== ===============
revision  corner    inputs, setup   inputs, hold    outputs, setup  outputs, hold
                    (ps)            (ps)            (ps)            (ps)
========= ========= =============== =============== =============== ===============
A0, B0    slow      +93.63          +48.22          +34.11          +91.74
A0, B0    typical   +67.13          +36.68          +24.36          +64.19
A0, B0    fast      +52.09          +29.56          +18.91          +48.45
C0        slow      +79.56          +50.79          +33.33          +136.68
C0        typical   +57.52          +38.14          +24.16          +94.77
C0        fast      +45.00          +31.05          +18.97          +71.30
========= ========= =============== =============== =============== ===============

What the writer can do
----------------------

* On a netlist of a few cells, ``write_timing_model`` wrote the same file
  byte for byte with and without ``set_timing_derate``. It leaves the
  derates out entirely.
* Each output gets one ``rising_edge`` arc, from the latest path. The
  shortest path to the output of that netlist (119.3 ps, against 183.1 ps
  for the latest) was not in the file, and the command has no option for
  it.

So every arc is timed again in the model session by ``flow/handoff_model.tcl``,
and the writer's file serves as the frame. We checked the script against the
writer on the A0 top at SS with the derates taken out of a copy of the
session: all 2,220 input constraints came out equal to 0.001 ps. The output
tables did not: the writer's delays were 9.5 to 11.6 ps later at the loads up
to 5.76 fF than the timer's own path to the port, and its slews up to 47 ps
smaller at 92.16 fF. The timer's figure at 4 fF (681.39 ps for ``rs0_valid``
rising, with the derates) is the one that sign-off's session gives, so the
script's tables are taken. That difference was the term of about -15 ps at
SS that the release's derivation of the tolerance had left untraced.

Faults met on the way
---------------------

* The first run of the script replaced each input's delay, which names the
  reference register's clock pin, by an ideal one. The B0 slow session
  crashed in the timer's arrival search::

    10# sta::dbNetwork::vertexId(sta::Pin const*) const in /usr/local/bin/openroad.bin
    11# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const in /usr/local/bin/openroad.bin
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

  A0 had passed the same script several times. The input delays are now
  rewritten in the session's copy of the constraints before it is read, and
  nothing is replaced later. The arcs came out equal to the earlier A0 run.
* A load set on the output ports after the SPEF is timed on the previous
  load. At 23.04 fF ``rs0_handle[3]`` read 567.87 ps, and 569.06 ps once the
  SPEF was read again. Set back to 4 fF, the session kept the 23.04 fF
  figures. The script reads the SPEF again after each of the seven loads,
  16 s each.
* Without the constraints' driving cell on the data inputs, the input groups
  at SS came out +7.4 to +7.7 ps in setup and -1.1 to -1.6 ps in hold,
  from the slew at the port (11 to 13 ps with the ``BUFx4_ASAP7_75t_L``, 0
  without). The driving cell
  now stays on the data inputs in the model session, and the remainder is the
  clock port driver's early and late spread (+2.9 ps, integration notes).
* The wrapper's registers took one correction for both transitions of a bit.
  With output hold compared, ring outputs at TT came out 8.8 ps optimistic,
  from the capture register's hold time for a falling bit against a rising
  one. The wrapper now has the models' ports as its own, with the
  constraints' delays and load, and the error fell to 0.5 ps.

After
-----

``make check-top-model`` with the new models, all groups within the new
tolerance of 5 ps. Largest difference, model less flat top:

========= ========= =============== =============== =============== ===============
revision  corner    inputs, setup   inputs, hold    outputs, setup  outputs, hold
                    (ps)            (ps)            (ps)            (ps)
========= ========= =============== =============== =============== ===============
A0        slow      +2.88           +2.88           -0.53           +0.57
A0        typical   +1.71           +1.71           -0.31           +0.47
A0        fast      +1.01           +1.01           -0.23           +0.33
B0        slow      +2.88           +2.88           -0.53           +0.57
B0        typical   +1.71           +1.71           -0.30           +0.47
B0        fast      +1.01           +1.01           -0.22           +0.34
C0        slow      +2.83           +2.83           -0.32           +0.21
C0        typical   +1.61           +1.60           -0.21           +0.16
C0        fast      +0.96           +0.96           -0.16           +0.12
========= ========= =============== =============== =============== ===============

::

    PASS top model model_a0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_b0_slow: 16 port groups within 5 ps of the flat top (largest 2.88 ps)
    PASS top model model_c0_slow: 16 port groups within 5 ps of the flat top (largest 2.83 ps)

``make check-top-model-bad`` failed each of its four bad inputs, as it
must::

    FAIL top model (model_a0_slow_setup_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_hold_arc): 1 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_no_derates): 8 port groups differ by more than 5 ps
    FAIL top model (model_a0_slow_max_for_hold): 4 port groups differ by more than 5 ps

The shifted AXI setup arc showed as -47.12 ps, the shifted output hold arc
as -49.64 ps, the writer's model without derates as +19.40 to +73.78 ps on
the eight setup groups, and the max model read for hold as +73.11 to
+142.70 ps on the four output hold groups.

Runs
----

A model session takes 7 min 15 s with three running side by side
(1.07 GB each). The input arcs take about 0.1 s for each port and
transition, and each of the seven SPEF reads 16 s. ``make -j3 check-top-model`` on all three revisions took
22 min, the extraction and constraints of B0 and C0 included, and
``make check-top-model-bad`` 23 s. ``make -j3 handoff`` then emptied its
folders and packed the three revisions again in 42 min 43 s. It wrote 106
files (2.1 GB), nine more than release-1.1 for the min models, and ended
with both checks passing on every revision, with the figures above. The
written constraints gave the release's setup slack at SS for each top
(+117.12, +96.87 and +84.81 ps for A0, B0 and C0). The bad inputs failed
again on its outputs, with the same figures.

Not checked
-----------

* The models were read only by OpenSTA, at the ports' own budgets, load and
  driving cell. No other timer, and no chip with other clocks or drivers,
  read them.
* The check compares the worst slack of each group, so a single arc that is
  wrong but not the worst of its group can pass. The bad inputs shift the
  worst arc of a group for that reason.
* Every arc through a staging memory rests on its typical-only view with the
  10% derate, and no crosstalk was analysed.
* The project checks notes (``doc/checks.rst``) still give the check's former
  limit of 20 ps and its one bad input.
