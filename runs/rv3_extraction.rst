Net read as cut by sign-off's extraction
========================================

The whole sign-off run on the layout of commit ``02b890d`` failed ``parasitics`` on one net,
``_06528_``: its branch to ``_26714_/B1`` had no resistor to the rest of the net in sign-off's SPEF.
Stage 12 then moved the net's driver two sites east and routed it again, by name
(``eco_reroute_nets``). This record finds the shape, the cause and a fix that needs no net name.

Runs
----

Each sign-off run reads a copy of ``signoff/sundog_ebc.toml`` in the build folder with
``name = "sundog_ebc"`` and ``[files] def`` (and ``gds``) set to the layout named, and writes into
a folder of its own: ``signoff run build/rv3/sp11.toml --only parasitics --out build/sp11 -j 4``
and so on. DEFs of a database are written by the router with ``read_db`` and ``write_def``. Stage 12
of this branch ran as ``PNR_DIR=build/pnr $PNR -exit flow/12_eco.tcl`` on a copy of the stage-11
database.

.. list-table::
   :header-rows: 1

   * - layout
     - command
     - result
   * - release 1.1, stage 11
     - ``signoff run ... --only parasitics -j 4``
     - PASS, 0 of 43,665 loaded nets partial, 325 s
   * - ``02b890d`` rebuilt, final DEF
     - ``signoff run ... --only parasitics -j 4``
     - FAIL, 1 of 42,215 loaded nets partial at slow, typical and fast: ``_06528_``; 362 s
   * - ``02b890d`` rebuilt, final DEF and GDS
     - ``signoff run ... --only routing,lvs -j 4``
     - ``routing`` PASS, 0 of 42,439 signal nets open, 308 s; ``lvs`` PASS, 0 opens, 0 shorts,
       42,441 nets compared, 798 s
   * - release 1.1 stage 11, then stage 12 of this branch (no named list)
     - ``signoff run ... --only parasitics -j 4`` on the stage-12 DEF
     - PASS, 0 of 44,195 loaded nets partial, 236 s
   * - ``02b890d`` stage 11, then stage 12 of this branch
     - ``signoff run ... --only parasitics -j 4`` on the stage-12 DEF
     - PASS, 0 of 42,215 loaded nets partial, 276 s

The layout of ``02b890d`` was rebuilt from ``git archive 02b890d`` with release 1.1's synthesized
netlist (the synthesis inputs of ``02b890d`` and ``474908f`` have the same SHA-256 list) and
``route_threads`` at 4: ``make build/pnr/final.odb``, stages 1 to 14 in 7 min 55 s. It failed as
the recorded run did, on the same net and count. Stage 11 run again on its stage-10 database wrote
the same DEF, byte for byte.

Release 1.1's stage-11 layout does not show the fault. Its ``_06528_`` has other wires, and
sign-off's SPEF joins all five pins. The description in stage 12's comment ("the DEF's first path
of the net starts at the driver's via point, where a second path ends") fits that net too; the
first path of 5,186 of 43,665 routed nets of that DEF starts at a via point where another path
ends, and sign-off read every one whole.

The shapes at the cut
---------------------

``_06528_`` on the layout of ``02b890d``, as stage 11 wrote it and as the final DEF holds it (DEF
units, 1,000 a micron). The driver is ``_26544_`` (``sg13g2_inv_1``, FS at (1907.520, 808.920) um);
its ``Y`` pin takes the ``Via1_XY`` at (1908.480, 810.600) um.

::

    - _06528_ ( _26714_ B1 ) ( _26687_ A2 ) ( _26682_ B2 ) ( _26545_ B2 ) ( _26544_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1908480 810600 ) ( * 814380 )      N, to _26714_/B1: starts at the driver's via
      NEW Metal2 ( 1908480 806820 ) ( * 810600 )           S, from _26687_/A2: ends there
      NEW Metal2 ( 1908480 810600 ) ( 1909920 * )          E, to _26682_/B2: starts there
      NEW Metal2 ( 1906560 810600 ) ( 1908480 * )          W, from _26545_/B2: ends there
      NEW Metal1 ( 1908480 814380 ) Via1_XY
      NEW Metal1 ( 1909920 810600 ) Via1_YY
      NEW Metal1 ( 1908480 810600 ) Via1_XY                the driver's via
      NEW Metal1 ( 1906560 810600 ) Via1_YY
      NEW Metal1 ( 1908480 806820 ) Via1_YY ;

Four Metal2 segment ends meet at the driver's via point. In sign-off's SPEF the resistors run
``_26544_:Y`` to node 4, node 4 to ``_26545_:B2``, ``_26687_:A2`` and ``_26682_:B2``, and
``_26714_:B1`` to node 31 (21.75 ohm), which nothing joins to node 4. The segment cut off is the
first path, N, with its via.

The router's wiring check found 0 faults. The flow's extraction (``final_slow.spef``) joins the
driver to one node and that node to all four loads (``_26714_/B1`` 3.633 ohm).

The pattern
-----------

Files of ``runs/rv3_extraction/`` read DEFs with OpenROAD's ``read_def`` and
``extract_parasitics`` (``extract.tcl``, the kit's pattern rules, one corner) and list the nets
whose pins no chain of resistors joins (``open_nets.py``). On the rebuilt final DEF they give the
same cut as sign-off.

The 24 orders of the four Metal2 segments, the five vias after them, on a DEF of this net and its
five cells (``net_orders.sh``):

============================================ ==================================
orders (DEF order of N, S, E, W)             result
============================================ ==================================
NSEW, NWES (start, end, start, end)          ``_26714_/B1`` cut off
ESNW, EWNS (start, end, start, end)          ``_26682_/B2`` cut off
the other 20                                 whole
============================================ ==================================

Other forms of the same metal on the same DEF (``one_net_def.py`` with a file of routes):

- the driver's via path first, then N, S, E, W: whole;
- N, S, then the five vias, then E, W: whole;
- three segments at the point (one load left out) or two: whole;
- N and S written as one path through the point, then E, W: ``_26682_/B2`` cut off.

Drawn for the test on the same cells: four segments meeting at ``_26714_/B1``'s via point, or at a
point without a via, in the order start, end, start, end: whole.

Every net's paths in a random order, the shapes unchanged (``shuffle_paths.py``,
``shuffles.sh``):

- the rebuilt final DEF, seeds 1 to 19: ``_06528_`` cut off at ``_26714_/B1`` with seed 2 (order
  at the point e s s v e), whole with the other 18; no other net cut with any seed;
- release 1.1's final DEF, seeds 1 to 8: no net cut.

Sign-off's reading of this net depends on the order of the DEF's statements, and neither on the
metal nor on one fixed order at the point. The shape in DEF terms: a point on a routing layer where
four or more segment ends of the net meet and a via of the net stands. No net without such a point
was cut in any order tried.

The cause
---------

The first ``detailed_route`` of stage 11 writes the shape: DEFs written after it, after the
antenna rounds and after ``finish_route`` (``mend_routes``) hold the same four segments and vias.
The router stores each wire segment of a net as a path of its own, from its lower to its higher
coordinate, and each via as a path of one point; the database holds no junctions or branches
(``odb::dbWireDecoder`` on the net), and ``write_def`` writes the paths in that order. A four-way
branch at a via point therefore always has two paths starting and two ending there. Sign-off's
extraction joins the paths again by their points, and in some orders leaves one branch out. The
layout is whole: the router, its wiring check, the flow's extraction and sign-off's own ``routing``
and ``lvs`` checks see the net whole. No router option of ``detailed_route`` or ``finish_route``
sets the form or the order of the paths.

The check
---------

``scripts/check_route_junctions.py`` (``make check-route-junctions``) fails on every net with a
point where four or more segment ends of one layer meet at a via of the net, whatever their order;
a segment through the point counts as two ends. It lists points of four or more ends without a via
and does not fail on them. It fails as unable to run on a missing file, a DEF without a NETS
section, an unknown via, a point it cannot read and a NETS count that does not match.

====================================================== ============================= =================
DEF                                                    junctions at a via            four ends, no via
====================================================== ============================= =================
``02b890d`` rebuilt, stage 11                          1, ``_06528_`` (exit 1)       1, ``_16994_``
``02b890d`` rebuilt, final                             1, ``_06528_`` (exit 1)       1
release 1.1, stage 11                                  0                             3
release 1.1, stage 12 (``12_eco.odb``)                 0                             3
release 1.1, ``final.def``                             0                             3
release 1.1 stage 11, stage 12 of this branch          0                             3
``02b890d`` stage 11, stage 12 of this branch          0                             1
====================================================== ============================= =================

The fix
-------

Stage 12 writes a DEF of the routed design after its last routing, runs the check on it, moves the
driver of each net found two sites east (the placer legalizes it, the other cells locked), routes
the nets of every moved cell again and checks again, up to 3 rounds. A junction left fails the
stage. The named list ``eco_reroute_nets`` is gone. A check takes about 12 s: ``write_def`` 0.4 s
and the check 11.0 s on the stage-12 database of ``02b890d``.

- ``02b890d`` stage 11: check 1 found ``_06528_``; ``_26544_`` moved to (1911.840, 812.700) um;
  2 nets routed again; check 2 found none. Slack after the stage: func setup +0.505 ns at the slow
  corner, hold +0.107 ns. Sign-off ``parasitics`` passed on its DEF.
- release 1.1 stage 11: check 1 found none; the stage's figures equal release 1.1's own stage 12
  (func setup +0.218 ns, 540 cells added), with no cell moved. Sign-off ``parasitics`` passed.

Open
----

- The check fails on every such junction, also those that sign-off would read whole (20 of 24
  orders here); on the layouts above it found one net or none.
- What inside OpenROAD's reading leaves the branch out was not traced to its source; the order
  experiments stand in for it.
- The round that leaves a junction after 3 rounds, and so fails the stage, was not seen.
- These runs used ``route_threads`` 4; the flow sets 8. The rebuilt layout of ``02b890d`` gave the
  recorded failure with 4.
