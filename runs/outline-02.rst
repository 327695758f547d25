outline-02: band at 53% of the rows
===================================

Outline-01 left the rows 51.7% filled with the band least crowded. This run
narrows the band from 47.952 um to 46.116 um (854 sites). The slice becomes
145.638 x 147.96 um (21,549 um2) with 10,396 um2 of rows. Lanes, netlist and
scripts are those of outline-01.

Results
-------

========================== ================ ================ =========================
figure                     outline-01       outline-02       notes
========================== ================ ================ =========================
rows                       10,666 um2       10,396 um2
rows used, placed          49.2%            50.5%
rows used, clock tree      51.3%            53.1%
WNS / hold, clock tree     +185.4 / +10.0   +139.8 / +10.1   ps, flow's estimate
hold buffers, clock tree   944              1,598
edges over the reserve     999              1,237            before the routing repairs
tightest spot              126% (lane 1)    128% (lane 1)    before the repairs
WNS / TNS, global route,   -11.3 / -11      -34.8 / -118
before repair
WNS / TNS / hold, global   +22.9 / 0        -127.2 / -868
route, after repair        / +10.1          / +10.3
hold buffers, routing      284              355
detailed route             0 markers        not run
========================== ================ ================ =========================

The run was stopped before detailed routing, because the repairs at global
route left 127 ps of setup missing.

The worst path is the one of outline-01, now to ``wd_in[21]`` of way 1's
second key macro::

  u_issue.u_op_fifo0.read_pointer[0]/QN  327.4
  u_probe._2394_/Y (AND2x2)              979.8
  hold20685/Y (BUFx2)                   1017.1
  load_slew22027/Y (BUFx2, 32.5 fF)     1141.7
  u_probe.u_way1.gen_slot[1].u_key._155_/Y (AO32x2)   1362.5
  hold20929/Y, hold20930/Y (BUFx2)      1430.8
  u_key.u_ram/wd_in[21]                 1431.4   slack -127.2

Two hold buffers sit between the way's write-data mux and the memory pin,
and a third ahead of the mux. The memory's clock arrived 20 ps after the
register that launches the path (273 ps against 253 ps), so the memory's
50 ps of hold at its inputs needed about 90 ps of delay on every short path
into it, and hold repair put it on the wire that the long path shares.

Counted by the pin they drive, the hold buffers of the clock tree stage went
mostly to the key memories' write-data muxes (254 sinks, 213 in outline-01)
and to the memory pins themselves (101 sinks, 42), then to the fill data
registers at the ports (244, 145) and to scan inputs.

Diagnosis
---------

The band at 53% is not what fails: the path is the lane's, and the hold
buffers that the late memory clock asks for lie on it. The next run clocks
the memories earlier, one level of the tree higher, so that their inputs need
less hold delay and the SRAM read paths gain the same time, against the
setup margin into the memories.
