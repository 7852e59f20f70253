r28: the partition of the engine mend, with clock cells off the rail ends and its status register at the pin
============================================================================================================

Why
---

The release engine could stop for good after a run cut (``2e963dc``): the
partition RTL changed, and the partition had to be laid out and judged again.
The partition of r26 had missed two items by a hair, each at one spot:

- VSS dropped 0.612% against the 0.6% share at ``clkbuf_leaf_16_clk`` and
  ``delaybuf_1_clk`` (BUFx12 and BUFx24 at 157.5 um, rows at 2.4 and 2.7 um),
  1.5 um west of the first M5 strap with vias in a bank channel's bottom rows.
  The strap before it lies over the macro halo, so the shared VSS rail there
  fed both buffers through M1 and M2 alone. No other spot passed 0.25%.
- ``st_init_done`` missed output setup by 3.3 ps at SS. Its register sat 124
  um from the pin, next to the init logic that also reads it, and the wire to
  the port buffer took 37 ps.

Change
------

``a7c4e45``: the tree stage moves each clock cell that lands between a row's
end and the first strap inside that row onto the strap and legalises again
(23 cells on this RTL, ``clkbuf_leaf_16_clk`` and ``delaybuf_1_clk`` among
them, each by 1.8 um). Output registers that drive their port through
inverters and buffers alone and lie more than 60 um from the pin are moved
below the pin before placement repair (only ``st_init_done_reg``).

The run
-------

``make partition-final partition-views FLOW_THREADS=8`` on ``2e963dc`` with
the flow of ``a7c4e45``, then ``signoff run signoff/rob_partition.toml -j 6
--record`` with the bench of ``aed0384``.

=================== ================================================ ==========
Stage               Result                                           Time
=================== ================================================ ==========
synthesis           47,143 cells                                     92 s
global placement    -53.2 ps                                         287 s
placement           +7.4 ps (r26: -18.6 ps)                          152 s
tree                -1.0 ps, ``cfg_flush`` to ``flush_reg`` (r26:    179 s
                    -23.8 ps on ``st_init_done``)
global route        0 overflow; repair ended at -27.4 ps on the      37 min
                    window stage's ``held_offset`` registers, hold
                    repair added 415 buffers (r26: 10)
detailed route      0 markers after 8 passes                         35 min,
                                                                     20.8 GB
hold buffer stage   3 buffers on ``ar_data[97]``, ``[102]``,         40 min
                    ``[105]``, so the partition was routed again
                    (0 markers)
ECO                 438 threshold swaps; the flow's own report       7 min
                    -6.6 ps, hold -15.1 ps
=================== ================================================ ==========

Sign-off
--------

The whole run (28 minutes beside the next run's placement) ends ``SIGNOFF
FAIL``: 24 checks pass, routing, drc, lvs, ir and mutants among them, and it
fails slack (under its pending row), electrical, and ir only because the
pending row ``rob_partition:ir`` now names nothing that fails.

=========== ================================================================
Check       Result
=========== ================================================================
ir          VDD 0.361% at the register file, VSS 0.318% at
            ``delaybuf_1_clk`` (160.1 um, 2.2 um), now on the strap (r26:
            VSS 0.612%)
mutants     27 of 30, 20 of 20 in control logic (r26: 24 of 30)
power       45.0 mW on the workload run at SS
size        44,431 cells, buffers and ties aside
slack       setup -27.3 ps at SS on 9 of 18,468 endpoints (116.5 ps in all):
            ``ar_data[102]``, ``[97]`` and ``[105]`` (-27.3, -26.1, -24.8),
            ``cfg_flush`` (-11.9) and ``rl_credit`` (-11.6) among them
electrical  one pin over the slew limit, ``hold6842/A`` at 345 ps against
            320 ps at SS, on a bank write data net that an INVx3 drives 29 um
=========== ================================================================

The three worst inputs are those that took the hold buffer stage's buffers.
Each had hold to spare as routed (+30 to +34 ps at FF); the stage took the
choice with the best setup among those short of it, one buffer each for a
predicted -4.8, -1.7 and -5.6 ps, against -6.5, -3.9 and -9.2 ps with
threshold swaps alone, and the partition's second detailed route made them
22 ps slower than predicted. Their registers, and those of ``ar_data[94]`` to
``[107]``, lie about 55 um from their pins on a clock leaf 48 ps ahead of the
mean arrival from which the port budgets count, and the ECO could give none
of those leaves a slower flavour without breaking another register of the
leaf.

.. image:: img/rob_partition_r28_9_final.png

What followed
-------------

r29 moves every port register farther than 40 um from its pin to the pin, as
the port budgets assume, and lets the hold buffer stage insert a buffer only
where no choice without one gives the path its hold.
