Run release-1.1b
================

Run ``release-1.1b``: ``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
4142b48, from 15:36 to 17:33 UTC on 2026-12-22. That commit aims the trimmed revision's type
buffer write clocks 35 ps ahead of their launching registers instead of 15, for the write-clock
item that ``clock_report`` failed in run release-1.1. It was the third attempt at that item.

Result
------

- Base: SIGNOFF PASS, 28 checks passed.
- Trimmed: SIGNOFF FAIL on one item, setup in functional mode at SS: -0.717 ps on 1 of 23,124
  endpoints, ``g_ingress[1].ingress.head_full_reg`` to ``merge.merge_field[69]_reg/D``, which is
  not a write path. Every other check passed.
- ``clock_report`` passed 21 of 21 items on both revisions, so the 35 ps aim met the write-clock
  rule. The pin comparison passed.

The machine was replaced after the run and its build was lost. Only the figures above, noted
when the run ended, are left of it. No ``--release`` run or views were made.

Reproduction
------------

Run ``trim-swap`` rebuilt the same flow with 7 threads: the base to global placement, then the
trimmed revision to the GDS. Its ECO stage has two additions (commit b1f338a). Before the
reroute it only reads timing, so the reroute is the same as in release-1.1b. After the reroute
it extracts the block and reports how far each endpoint moved. It then mends any endpoint that
is still short (see Fix).

The rerouted block gave the same miss on the same endpoint, which shows that the reproduction is
exact. The flow's extraction and timing equal sign-off's (run record correlation).

::

    repaired timing before the reroute:
    ss max clk_core worst slack 12.4 ps, TNS 0.0 ps
    ff min clk_core worst slack 8.0 ps, TNS 0.0 ps
    ECO: 705 instances added, 59 resized or moved, 0 removed
    rerouted timing:
    ss max clk_core worst slack -0.7 ps, TNS -0.7 ps
    ff min clk_core worst slack 0.9 ps, TNS 0.0 ps
    ECO: 522 endpoints within 50 ps, setup moved by -24.7 to +11.8 ps in the reroute
    ECO: short after the reroute: merge.merge_field[69]_reg/D, -0.7 ps, repaired 24.0 ps

The ECO left this endpoint 24.0 ps to spare, well above its 12 ps setup margin, and the reroute
took 24.7 ps of it. In run release-1.1 the reroute had moved the worst slack by 10.8 ps.

.. list-table:: How far the reroute moved setup slack, run trim-swap (522 endpoints within 50 ps)
   :header-rows: 1

   * - move
     - endpoints
   * - more than 20 ps worse
     - 2
   * - 10 to 20 ps worse
     - 22
   * - 5 to 10 ps worse
     - 52
   * - 0 to 5 ps worse
     - 254
   * - better
     - 192

Cause
-----

The path holds a hold buffer that the ECO itself inserted, ``hold6389`` (``HB4xp67_ASAP7_75t_R``),
between ``g16406`` and ``g16407``. On the rerouted extraction it takes 129.7 ps at SS. It drives
2.5 fF, one ``OAI21x1`` input about 7 um away, and its output slew is 63.9 ps::

    1    1.5   21.7   64.5 1074.1 v g16406/Y (OA222x2_ASAP7_75t_L)
                21.7    0.3 1074.4 v hold6389/A (HB4xp67_ASAP7_75t_R)
    1    2.5   63.9  129.7 1204.1 v hold6389/Y (HB4xp67_ASAP7_75t_R)
                31.9    0.2 1222.9 ^ merge.merge_field[69]_reg/D (SDFHx1_ASAP7_75t_L)

The ECO's hold repair keeps a path's setup slack above 12 ps. It judges that on the estimate
for the buffer's new nets, since those nets have no detailed wire until the reroute. A delay
cell is a weak driver, so its delay follows its load closely, and a few fF of real wire moved
it by as much as the whole margin. The five endpoints that moved most, by 15.5 to 24.7 ps, each
pass through a hold buffer that the ECO inserted. Of the 40 largest moves, 10 pass through one.
The others, mostly packer and type-buffer write paths without new cells, moved by at most
15.4 ps.

We looked at the other two explanations as well. The extraction is not the cause, because the
flow's rerouted slack equals sign-off's to 0.1 ps. A detour at the reroute is not the cause
either: the buffer sits between its driver and its load (at 53.4, 89.6 um, with its load at
51.8, 84.2 um).

Fix
---

Only the routed wire fixes the delay of an inserted hold cell, so the ECO now corrects for it
after the reroute, on the rerouted extraction (commit b1f338a). Each endpoint still short at
SS gets a threshold-voltage swap of the cell with the largest stage delay on its path. A swap
keeps the footprint and the pins, so no wire changes. A swap that takes any hold path through
the cell below 0 ps at FF is undone. The finish stage applies the list to the database that the
ECO wrote before its extraction.

This covers every endpoint of the kind, whatever moved it, and it needs no margin. In run
trim-swap it made one swap, ``hold6389`` to ``HB4xp67_ASAP7_75t_L``. That is the delay cell
itself, at a faster flavour, and the hold paths through it still passed.

::

    ECO: 1 threshold-voltage swaps after the reroute
    swapped timing:
    ss max clk_core worst slack 2.8 ps, TNS 0.0 ps
    ff min clk_core worst slack 0.9 ps, TNS 0.0 ps

The 35 ps aim therefore stays. It costs the write paths nothing that sign-off missed: the one
miss was on an ingress-to-merge path. Release 1.2's run is the check, and its record gives the
results.

Hold buffers that RSZ-0032 does not count
-----------------------------------------

Release 1.1's trimmed revision held 518 more buffers named ``hold*`` than the stages'
``RSZ-0032`` lines added up to. Run trim-swap shows the same gap. We counted instances in the
database before and after each repair call. Its cts stage was replayed from the saved
``balanced.odb`` with a count after each call. The first ``repair_timing -hold`` printed
``Inserted 100 hold buffers`` and added 444 instances named ``hold*``. The stage databases agree:

.. list-table:: Hold buffers by stage, run trim-swap
   :header-rows: 1

   * - stage
     - RSZ-0032 lines, summed
     - ``hold*`` instances added (database count)
   * - cts
     - 126
     - 470
   * - grt
     - 61
     - 197

This is a known fault of the resizer in the installed OpenROAD (26Q2). ``repairEndHold`` sets
the inserted-buffer count back to 0 whenever it rolls back an insertion, instead of taking one
off. Our hold repair rolls insertions back whenever one would take setup below its margin. The
fix is OpenROAD pull request "rsz: fix hold-buffer count reset on repair_timing -hold rollback"
(July 2026), which is later than the installed build. In the base of release 1.1 the two
counts agreed (1,999). The instance tables of the run records therefore
come from ``scripts/instance_count.tcl`` on the databases, never from the log lines.
