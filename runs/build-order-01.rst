build-order-01: one top netlist whatever the build order
========================================================

The top's synthesis times its paths to the slice pins on the routed slice's
slow view. Up to release 1.0 it read that view only if the slice had already
been laid out, so ``make synth`` on an empty ``build/`` timed the slice pins
with guessed figures and gave another top netlist (32,661 cells) and layout
than ``make signoff`` (route-04, Synthesis of the top). From commit 181c4de
the view is a prerequisite of the top's netlist in the layout include, so
every target that builds the top lays out the slice to its views first.

Both orders were run on commit 181c4de, each in a clean checkout with an
empty ``build/``:

* ``make synth``: slice synthesis, the slice's layout to its views, then the
  top's synthesis, in 203 s;
* ``make signoff``: the same steps as the first part of the release run of
  1.0.1 (run record release-1.0.1).

================================== ================================== ==========
netlist                            MD5 of ``build/synth/fle_top.v``   cells
================================== ================================== ==========
``make synth``, empty build        0c338a983ab11fd480181bf03a1ffbbf   32,595
``make signoff``, empty build      0c338a983ab11fd480181bf03a1ffbbf   32,595
signoff-03 (commit 8097eab)        0c338a983ab11fd480181bf03a1ffbbf   32,595
================================== ================================== ==========

The slice's netlist is the same in all three (MD5
843a9741e5376898e957ff8728fe5dae). The cell counts are the standard cells
that sign-off counts. Synthesis's own summary line counts instances and gives
32,601 for the top and 24,911 for the slice, which includes the four slices
and two staging SRAMs of the top and the nine SRAMs of the slice.

A top synthesized on its own now waits for the slice's layout, about three
minutes here. The landing checks' top synthesis step takes that much longer.

The landing checks then stopped at the early sign-off of the top, which reads
the slice's views of every corner and found only the slow one, because the
prerequisite named that view alone. From the commit after 013c269 the top's
netlist waits for all three views and the slice's LEF. In a clone of that
commit, in the order of the landing checks (the slice placed, its proof, then
``make synth-top``), the top's netlist again had the checksum
0c338a983ab11fd480181bf03a1ffbbf, and the early sign-off of the top ran.
