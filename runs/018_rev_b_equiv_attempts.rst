===================================================
Run 018: revision B's equivalence, cause and tries
===================================================

Revision B's slice run ends SIGNOFF OPEN on one item of equiv, which
compares revision B's synthesized netlist with revision A's routed slice
after the ECO patch::

  OPEN  equiv        5 of 6 items passed
          error registers: 1 of 5572 registers' next states are undecided: codeword[68]

``codeword[68]`` is check bit 4 of the encoder's first word. The change of
revision B (the replay decision in the retry scheduler) never reaches it.

1. The cone in the two netlists
===============================

``scripts/cone_compare.py`` traces the input cone of a register in two
netlists, back to flops and ports, and compares the structures with
buffers left out and the inputs of symmetric cells in a fixed order. Both
netlists below are revision A's and revision B's synthesis at 3c6dac5::

  codeword[68] in rpb_slice/1_synth.v: 448 cells, depth 14, 140 leaves
    AND3 1, BUF 150, BUFx12f 4, BUFx4f 12, BUFx6f 10, INV 82, NAND2 54, NAND3 1, OA21 27, OA211 54, OR3 27, XNOR2 26
  codeword[68] in rev_b/rpb_slice/1_synth.v: 478 cells, depth 14, 140 leaves
    AND3 1, BUF 171, BUFx12f 2, BUFx4f 13, BUFx6f 18, INV 83, NAND2 55, OA21 27, OA211 54, OR2 1, OR3 27, XNOR2 26

Both cones are 27 source-select muxes feeding a tree of 26 XNOR2 cells,
with the same cell counts but for the buffers and one select term
(NAND3 against OR2 with an inverter). The trees pair their inputs
differently. With each mux output written as ``dN`` for its data bit::

  A  XNOR2(XNOR2(d8,XNOR2(XNOR2(d7,d59),XNOR2(d9,d60))),XNOR2(XNOR2(XNOR2(XNOR2(d18,d16),...
  B  XNOR2(XNOR2(XNOR2(XNOR2(XNOR2(d26,d17),XNOR2(d8,d16)),XNOR2(XNOR2(d59,d60),XNOR2(d44,d29))),...

Over all 32 check bits of the four words::

  A synthesis against A routed:  total: 32 of 32 same structure, 800 of 800 XOR nodes shared
  A synthesis against B synthesis: total: 0 of 32 same structure, 81 of 800 XOR nodes shared

Revision A's routed netlist keeps its synthesis' trees, so its own equiv
matches them node for node. Against revision B's synthesis, a parity of
27 terms associated two different ways is left to plain SAT, which gives
up on it.

2. Why an untouched cone moves
==============================

Yosys hands ABC the same logic for the encoder in both revisions: each
check bit arrives as the same chain of muxes (32 of 32 cones the same in
the two ``input.blif`` files). What differs is the order of the whole
gate netlist, from the first line on (``ys__n4`` is
``u_replay_buffer.g_entry[120].state_q[0]`` in A and ``g_entry[71]`` in
B). ABC numbers its nodes by walking back from the outputs in list order,
and its restructuring steps break ties between nodes of equal level by
that number. Each step of ``abc_speed.script`` was stopped in turn and
the results compared:

.. list-table::
   :header-rows: 1

   * - After
     - Check bits with the same structure
   * - ``&st``
     - 32 of 32
   * - ``&dch``
     - 0 of 32
   * - first ``&nf``
     - 0 of 32 (182 of 800 XOR nodes shared)
   * - second ``&nf``
     - 0 of 32 (65 of 800)

On revision A's own ``input.blif``, shuffling the gates gave the same
result (808.20 ps, 800 of 800 shared), but shuffling the input and output
lists gave 766.48 ps and 48 of 800. The achieved critical path is an
effect, not the cause: with every ``&nf`` given ``-D 941`` both revisions
come out bit for bit as without it (808.20 ps and 730.93 ps).

3. Tries
========

Each try keeps revision A's RTL, scripts and database as they are, and
changes only revision B's own synthesis step. ``files.synth`` stays that
step's netlist, and the patch is taken from it.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Shared XOR nodes
     - ABC delay
     - equiv
   * - 1
     - every ``&nf`` with a fixed delay target (``-D 941``)
     - 81 of 800 (netlist unchanged)
     - 730.93 ps
     - codeword[68] undecided
   * - 2
     - design sorted by name ahead of ABC (``eco/synth.tcl``)
     - 71 of 800
     - 735.07 ps
     - 5 registers undecided

The equiv lines of the two tries, each on the cell ECO stage's database
of its own patch (try 2's patch has 9 cells)::

  try 1  OPEN  equiv  5 of 6 items passed, 62 s
           error registers: 1 of 5572 registers' next states are undecided: codeword[68]
  try 2  OPEN  equiv  5 of 6 items passed
           error registers: 5 of 5572 registers' next states are undecided: codeword[137], codeword[139], codeword[208], codeword[66], codeword[69]

Both ECO runs of these tries ended on one routing short (see run 017), so
their databases were kept as ``6_eco_failed.odb`` and given to equiv in
scratch clones as ``7_final.odb``. equiv compares netlists, and the
short does not change the netlist. Try 1's synthesis is byte for byte
revision B's own (MD5 4b8f2f5c0f95...), so its result stands for the
revision as delivered.

No order that revision B's step can give reproduces revision A's
tie-breaks. The encoder's nodes are numbered among the scheduler's and
the shared select logic, and even revision B's inputs and outputs put in
revision A's order (tried as a diagnostic only, since it reads revision
A) left 70 of 800 nodes shared. A third try from this cause was therefore not made, and the item stays
open with two tries of this run and the earlier one (``patience`` at 4,
runs 014 to 016).
Revision B's equivalence can be proved as revision A's is only if the
encoder's mapping stops depending on the rest of the design in both
revisions, for example with the encoder mapped as a block of its own.
That changes revision A's synthesis and is left to the next rebuild of
both levels.
