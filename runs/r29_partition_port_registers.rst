r29: the partition with every port register at its pin
======================================================

Why
---

In r28 six ``ar_data`` inputs, ``cfg_flush`` and ``rl_credit`` missed setup
by up to 27 ps. The registers of ``ar_data[94]`` to ``[107]`` sat about 55 um
from their pins, while the port budgets of the partition's constraints take a
register at every pin, and three of those inputs had taken a buffer each from
the hold buffer stage, chosen for setup although threshold swaps alone gave
them their hold.

Change
------

``4446454``: the placement stage moves every register that a port reaches
through inverters and buffers alone, and that lies more than 40 um from the
pin, below the pin before repair (61 registers: ``arrival_data`` bits,
``st_init_done_reg`` and others). The hold buffer stage gives a path a buffer
only where no choice without one meets its hold.

The run
-------

``make partition-final partition-views FLOW_THREADS=8`` on ``4446454`` (RTL of
``2e963dc``), from global placement on, then ``signoff run
signoff/rob_partition.toml -j 8 --only slack,electrical`` and the whole run
with ``--record`` (bench of ``aed0384``).

=================== ================================================ ==========
Stage               Result                                           Time
=================== ================================================ ==========
placement           +7.4 ps, 61 port registers moved to their pins   138 s
tree                -0.8 ps on ``ar_data[94]``; hold repair added     216 s
                    10,281 buffers
global route        0 overflow; repair ended at -55.2 ps on the      50 min
                    register file's reads into the window stage
                    (r28: -27.4 ps), 33 hold buffers
detailed route      0 markers after 8 passes                         36 min,
                                                                     22.5 GB
hold buffer stage   no buffer chosen, the routed database kept       2 min
ECO                 393 threshold swaps, every port path within      3 min
                    its margin; the flow's report -11.8 ps
=================== ================================================ ==========

Sign-off
--------

The whole run with ``--record`` (23 minutes) ends ``SIGNOFF OPEN``: 25 checks
pass, routing, drc, lvs, ir, mutants, power and gatesim among them, and slack
and electrical fail under their pending rows. Hold is met (+5.6 ps). The
partition's scan shift simulation (``make scan-sim-partition``, 12 minutes)
and the floorplan check on the routed database pass (9.5% SLVT).

=========== ================================================================
Check       Result
=========== ================================================================
slack       setup -11.8 ps at SS on 3 of 18,468 endpoints (17.6 ps in
            all), all from the register file's read data into the window
            stage (``u_window.held_offset[47]_reg`` worst); every port path
            met (r28: -27.3 ps on 9 input endpoints)
electrical  5 pins over the slew limit at SS and 1 at TT, worst
            ``place4790/A`` at 407 ps against 320 ps (r28: 1 pin)
ir          VDD 0.361%, VSS 0.318% (r28: the same)
mutants     27 of 30, 20 of 20 in control logic
power       45.2 mW on the workload run at SS
=========== ================================================================

The register file's clock pin sits on ``clkbuf_leaf_17_clk``, a BUFx12 (in
SLVT since the ECO of ``533734f``) that clocks the register file and a table
way, 84.5 fF with a slew of 94 ps at SS. The register file's clock arrives
295 ps after the edge, 56 ps after that of ``held_offset[47]_reg``, and its
read takes 240 ps. That leaf was already the limit in r26.

The worst slew pin is on a net that the hold buffer ``hold7060`` (BUFx2 in
RVT) drives to two buffers 38 um apart. The route stage's hold repair comes
after its slew repair, so nothing repairs the slew of the buffers that it
inserts.

.. image:: img/rob_partition_r29_9_final.png

Not done
--------

Three layouts have now missed partition slack, each for its own cause: r26
on the RTL of ``4728459`` (-1.3 ps), r28 and r29 on that of ``2e963dc``
(-27.3 and -11.8 ps). The item stays open with those figures. The next changes would give
each macro a clock leaf of its own, and follow the route stage's hold repair
with a slew repair. The top was not laid out on either partition of this RTL.
