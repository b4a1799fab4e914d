ECO run 01: the base of release 1.2
===================================

The base of release 1.2 is release 1.1 with spare cells at both levels, the
BIST write nets built as planned trees, and the core reset synchronizer at
a fixed place (commit ``28cea7e``), with the testbench runs of findings R-7
and R-8. Commit ``df63365`` was cloned into an empty folder, with ``build/``
a link to an empty folder, and built and signed off with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

which took 15 min 0 s. Both levels gave SIGNOFF PASS::

   SIGNOFF PASS geneva_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS geneva_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's floorplan check then failed on the spare flops, which it
counted among the scan flops that must be on a chain::

   floorplan-targets: FAIL, tile: 58 scan flops are on no chain
   floorplan-targets: FAIL, top: 97 scan flops are on no chain

Commit ``abeb8f0`` counts spare flops apart, and ``make checks xcheck`` was
run again on the same build with it. Every check passed, or stood open on
the pending list (the top's utilization and the shift-mode reset item of the
view comparison). The recorded figures are those of this run.

Base layouts
------------

The ECO of release 1.2 starts only from these files, and ``make eco``
refuses a base whose hashes differ from these lines::

   f9af9dc8fa8ae4861e33c4353c9dc412e24e32925ba3edc21dba365b8410ab7c  build/geneva_tile/final.def
   282bae1c8992f669e58b9d468a49c507b7313e1a6cba38ee55f21b4cfc68c9a7  build/geneva_tile/final.gds
   e86b2dcee0b903754f10c75cbc7bf414e830b54143655b3eed7d40483e2db2e1  build/geneva_top/final.def
   2c587df36d492b2bdf9fcb44d77283a0229da11b6621cf4e135c419a5604ad68  build/geneva_top/final.gds

A build of the same commit in the working folder, at the same thread count,
gave the same four files byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base of 1.2
   * - Tile setup, hold (ns)
     - +0.422, +0.037
     - +0.642, +0.043
   * - Top setup, hold (ns)
     - +0.091, +0.095
     - +0.056, +0.078
   * - Power of the block and of one tile (mW)
     - 40.15, 6.72
     - 41.13, 6.73
   * - Insertion delay, slow and fast (ns)
     - 1.883, 0.845
     - 1.873, 0.820
   * - Skew across the tiles, slow and fast (ns)
     - 0.103, 0.070
     - 0.114, 0.077
   * - Flat timing, worst func setup and hold (ns)
     - +0.331, +0.179
     - +0.583, +0.173
   * - IR drop, tile and top
     - 0.032%, 0.142%
     - 0.030%, 0.132%
   * - Tile utilization at placement, without and with spares
     - 69.7%
     - 69.7%, 73.4%
   * - Top utilization at placement, without and with spares
     - 28.6%
     - 28.8%, 33.5%
   * - Cell area (um2), tile and top
     - 302,727, 178,653
     - 317,549, 202,384

The die sizes, outline goals, mutant checks and scan shift are unchanged in
kind: the tile's and the top's mutant checks pass, tile mutants 100, 106 and
110 survive and are pending, and all 21 chains shift.

Spare cells
-----------

The tile holds 58 modules (1,450 cells, 15,575 um2) and the top 97 (2,425
cells, 26,048 um2). Every sample of either level's standard-cell area lies
within 69 um of a module and has at least two modules within 100 um. Their
leakage in the sign-off's power tables is 0.18 uW in each tile and 0.30 uW at
the top. Their power on the workload is larger, because the spare flops'
clock pins toggle: 0.10 mW in each tile, where the flops sit behind the
tile's root gate, and 0.78 mW at the top (0.61 mW in the 97 flops and
0.17 mW in their clock branches), 1.19 mW for the block. The block stays
under the power goal of 43.4 mW with 41.13 mW.

BIST write nets (design review R-5)
-----------------------------------

In release 1.1 the top's worst setup path ran from ``u_bist.bit_mask[8]``
through thirteen repeaters of the smallest sizes::

   Startpoint: u_bist.bit_mask[8]$_DFF_P_
   Endpoint: g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro
      1.6883 ^ u_bist.bit_mask[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      2.4574 v rebuffer1570/Y (sg13g2_inv_1)
      ...
      8.6385 ^ g_pair[0].u_table_pair.g_bank[1].u_sram.u_macro/A_BIST_BM[8]
      0.0910   slack (MET)

In the base every BIST write net is a trunk buffer and one repeater per
pair, 138 trunks and 552 repeaters in all. The worst path through any
``A_BIST_*`` pin at the slow corner, timed on the sign-off's extraction,
starts at a BIST enable register and keeps +2.925 ns::

   u_bist.memory_enable[0]$_DFF_PP0_/Q           2.538
   _04286_/Y (sg13g2_nor2b_1)                    3.024
   rebuffer3729/Y (sg13g2_inv_1)                 4.084
   load_slew4729/X (sg13g2_buf_4)                4.729
   g_pair[0]...g_bank[0]...u_macro/A_BIST_MEN    4.738
   2.925   slack (MET)

The top's worst setup path is now an SRAM read of pair 0, bank A, into
``pair_data[61]`` with +0.056 ns, against +0.118 ns for the same kind of
path in release 1.1. Its SRAM clock arrives 0.05 ns earlier and its data
path after the SRAM is 0.09 ns longer, in the same pair strip in which the
repeaters now stand.

Core reset (design review R-9)
------------------------------

``make reset-depth`` on the base::

   reset depth: 298 reset pins, at most 14 buffers deep (u_bist.memory_enable\[6\]$_DFF_PP0_)
   reset depth: pins by buffers 4:6 5:43 6:73 7:69 8:34 9:14 10:16 11:19 12:11 13:11 14:2

The same count on the release 1.1 layout gives at most 28 buffers. The
worst recovery slack at the slow corner rose from +0.58 to +2.99 ns
(``u_sequencer.read_index[0]``).

Not checked
-----------

The kit's whole DRC deck and the stricter antenna deck were not run on the
base. The sign-off's DRC passed at both levels without its extra rules and
without density, as in release 1.1.
