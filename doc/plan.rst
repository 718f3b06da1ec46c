=======================
Eskolaite-FPE plan
=======================

Eskolaite-FPE computes the acceleration that an interaction list of tree nodes
exerts on a group of target particles, to quadrupole order. The SDRAM
controller streams one list for each group of targets. The engine writes a list
into one of two SRAM banks and replays it once for every pass of up to
NUM_TILES targets, while the other bank fills with the next list. Each of the
NUM_TILES identical tiles holds one target and takes one node per cycle, so the
engine does NUM_TILES interactions per cycle at 133.3 MHz. NUM_TILES is 4 (see
Sizing).

This document is the specification. The ports and registers, with the outcome
of every request that can meet another on one address or resource, are in the
interface description. The review of this plan and the test that covers each
finding are in the design review table.

Operation
=========

A list is a run of node records that ends with ``node_last``. A group is a run
of targets that ends with ``tgt_last``. Lists and groups pair up in order, so
list k serves group k. A pass is one replay of a list with up to NUM_TILES
targets loaded, one per tile, and a group of G targets takes ceil(G/NUM_TILES)
passes. A pass broadcasts the list's N nodes on consecutive cycles. When the
next pass is ready there is no idle cycle between passes, between groups or
across a bank swap.

Ingest takes four 64-bit beats per node, so a list fills in 4N cycles while the
other bank replays for ceil(G/NUM_TILES)·N cycles. Ingest keeps pace when
ceil(G/NUM_TILES) is at least 4, which is G of 13 or more. A pass returns three
result beats for each of its targets. Each tile has two result slots, and a pass
starts only when a slot is free for its results, so results never stall a pass
while ``res_ready`` is high and N is at least the latency from the SRAM read to
the tile's result slot plus 3·NUM_TILES. With the present pipeline that is N of
42 or more; shorter lists are processed correctly with idle cycles between
passes.

A list may hold 1 to 256 nodes. The nodes of a longer list after the 256th are
dropped, the list ends at its ``node_last`` as usual and replays with 256 nodes,
and STATUS.LIST_OVF is set.

Throughput
----------

The sustained workload uses lists of 256 nodes and groups of 4·NUM_TILES
targets, so that every pass is full, with every stream source always valid and
the result sink always ready. The testbench prints
``FIGURE interactions_per_tile_cycle R``, where R is the number of interactions
(nodes broadcast times tiles that hold a target) divided by NUM_TILES times the
cycles from the first node broadcast to the last, both included. The
specification's limit is R of at least 1.0.

Interaction counter (release 1.2)
---------------------------------

The host reads the work done from INTERACTIONS (0x14, interface
description, Registers), so that it can tell from the registers when the node
stream or the result drain holds the engine below its sustained rate. The
count rises at each ck_core edge at which the broadcast's last stage (B2)
takes a node of a pass for the tiles, by the pass's target count, 1 to
NUM_TILES, and wraps modulo 2^32. Either reset clears it.

The count for each node comes with the node. The pass's last tile index,
which the target loader gives at the pass's start, is taken in the broadcast
at the edge at which the list buffer issues the pass's first read, and moves
through the output, capture and select stages beside the node's valid flag.
Passes follow each other with no idle cycle, so nodes of two passes stand in
the broadcast at once and a single register per pass could not serve both.
The counter is a 32-bit register in the broadcast on ck_core with the core's
reset; it adds the select stage's index plus one whenever the select stage
holds a node, at the edge at which B2 takes it.

The count returns to ck_fab in the status snapshot (Crossings), which grows
from 14 to 46 bits; the request and acknowledge toggles, their edges and the
round are unchanged, and so are the lag bounds of the status copies. A read
therefore returns the count at one ck_core edge. The copy is held at 0 while
the core is seen in reset, as the other copies are. The AHB-Lite slave returns
the copy at 0x14 and ignores writes there.

Release 1.2 is made on release 1.1's routed top as an ECO (Freeze); the tile
does not change.

Formats
=======

Positions
---------

Node and target positions are signed 32-bit fixed point with 16 fraction bits,
so one length unit is 65,536 LSB and positions span ±32,768 units. The
softening length squared (eps2) and the quadrupole components use that length
unit, and mass is in the units that make the force come out in length units
(the gravitational constant is folded into mass by the host). For example, a
node at x = 3.0 units (0x0003_0000) with unit mass, no quadrupole and eps2 = 0
acting on a target at the origin gives acc_x of about 1/9 of a unit, or about
1,864,000 at SCALE 24 before the BF16 rounding below is applied.

Node record
-----------

A node record is 256 bits and is stored as one word across the four macros of a
bank. Ingest beat b (0 to 3) carries record bits [64b+63:64b].

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0, 63:32, 95:64
     - pos_x, pos_y, pos_z
     - signed 32-bit, 16 fraction bits
   * - 111:96
     - mass
     - BF16
   * - 127:112, 143:128, 159:144, 175:160, 191:176
     - q_xx, q_xy, q_xz, q_yy, q_yz
     - BF16 each; q_zz = -(q_xx + q_yy)
   * - 207:192
     - eps2
     - BF16
   * - 255:208
     - reserved
     - written as zero by the source, stored, not broadcast

Target and result
-----------------

A target is two beats on ``tgt_data``: {pos_y, pos_x}, then {32 reserved bits,
pos_z}. The reserved bits are ignored. A result is three beats on
``res_data``: acc_x, acc_y and acc_z, each a 64-bit two's complement sum, with
``res_ovf`` giving that component's overflow flag on the same beat.

BF16 arithmetic
===============

BF16 has a sign bit, an 8-bit biased exponent E (bias 127) and 7 fraction bits
F. The engine follows these rules in every operation, and the reference model
follows them bit for bit.

* An operand with E = 0 is a zero of its sign, whatever F holds (subnormals
  flush to zero on input).
* E = 255 with F = 0 is an infinity; E = 255 with F not zero is a NaN. Every
  NaN that an operation produces is 0x7FC0.
* A finite non-zero result is the exact result rounded to 8 significant bits,
  to nearest with ties to even, with an unbounded exponent. If the rounded
  magnitude is 2^128 or more it becomes an infinity of its sign. If it is below
  2^-126 it becomes a zero of its sign (subnormal results flush to zero).
* Multiply: a NaN operand, or zero times infinity, gives NaN. Otherwise an
  infinity operand gives an infinity, and a zero operand gives a zero, with the
  sign the exclusive OR of the operands' signs.
* Add: a NaN operand, or infinities of opposite signs, give NaN. Otherwise an
  infinity operand gives that infinity. Two zeros give -0 only if both are -0,
  and +0 otherwise. An exact sum of zero from non-zero operands gives +0.
* Subtraction a - b is a + (-b), where negation flips the sign bit.

Double precision represents every BF16 value, every product of two and every
sum of two exactly or with a single rounding that cannot change the BF16
result, so the model computes each operation in double and then rounds as
above.

Interaction
===========

For a node and a target, with all names BF16 unless stated:

#. Displacement. d_k = node pos_k - target pos_k is formed exactly as a 33-bit
   signed integer and converted to BF16 as d_k · 2^-16 with the rounding above.
   The conversion cannot overflow or flush.
#. Distance. r2 = ((dx·dx + dy·dy) + dz·dz) + eps2.
#. Inverse square root. rinv = rsqrt(r2), defined below.
#. Powers. w = rinv·rinv, g = rinv·w.
#. Quadrupole contraction. With q_zz = -(q_xx + q_yy),

   * q_x = (q_xx·dx + q_xy·dy) + q_xz·dz
   * q_y = (q_xy·dx + q_yy·dy) + q_yz·dz
   * q_z = (q_xz·dx + q_yz·dy) + q_zz·dz
   * dqd = (dx·q_x + dy·q_y) + dz·q_z

#. Combine. c = ((2.5·(dqd·w))·w), m = mass + c, and for each component
   f_k = m·d_k - w·q_k and a_k = g·f_k.
#. Conversion. a_k converts to a 64-bit two's complement integer
   t_k = a_k · 2^SCALE, rounded to nearest with ties to even, and adds into the
   accumulator of its component (see Accumulation).

Each product and each sum above is one BF16 operation, in the order and
grouping written. This is (mass·rinv³ + 2.5·dqd·rinv⁷)·d - rinv⁵·q, but no
intermediate grows beyond rinv³, so rinv⁷ never overflows or flushes on its own
(a softened self-interaction at r = 2^-20 would give rinv⁷ = 2^140).

Inverse square root
-------------------

For r2 of exponent field E and fraction F, rsqrt returns:

.. list-table::
   :header-rows: 1

   * - r2
     - rinv
   * - zero (either sign, and every flushed input)
     - +0, so that a zero distance with zero softening gives a zero term
   * - negative non-zero, or NaN
     - NaN (0x7FC0)
   * - +infinity
     - +0
   * - positive, finite
     - the Newton step below

The seed y0 comes from a 32-entry table indexed by {p, F[6:3]}, where p = 1
when E is even (the unbiased exponent is odd) and 0 when E is odd. Every entry
has exponent field 126, so the table stores only its 7 fraction bits. The seed
is y0 = {0, E0, S[p, F[6:3]]} with E0 = 126 - (E - 127 - p)/2, which is exact.
Each entry is the BF16 rounding of 1/sqrt(u) at the midpoint u of its interval,
where the interval is [1 + i/16, 1 + (i+1)/16) scaled by 2^p. The values below
are generated by ``model/seed_table.py``.

.. list-table::
   :header-rows: 1

   * - index {p, F[6:3]}
     - fraction bits (hex), entries 0 to 15 of that p
   * - p = 0
     - 7C 75 6E 68 62 5D 58 53 4F 4B 47 43 40 3D 39 36
   * - p = 1
     - 32 2D 28 24 20 1C 19 15 12 0F 0D 0A 08 05 03 01

The Newton step is, in BF16 operations in this order:

* h = r2·0.5
* s = y0·y0
* e = h·s
* t = 1.5 - e
* rinv = y0·t

Two ends of the range are worth knowing. For r2 of about 2^126 or more, h·s
flushes to zero, and for r2 of about 2^-126 or less, h itself flushes, so t is
1.5 and rinv comes out as 1.5 times the seed. Such r2 is reachable only
through eps2, since displacements lie between 2^-16 and 2^16.

Special operands
----------------

An infinity or NaN in a node's mass, quadrupole or eps2 flows through the
operations above. A term a_k that is an infinity or NaN does not fit the
accumulator: it sets the component's overflow flag and adds zero. A negative
eps2 large enough to make r2 negative gives NaN terms in the same way.

Accumulation
============

Each tile has three 64-bit accumulators, one per component. The first term of
a pass loads the accumulator, and every later term adds to it, so a one-node
pass works. The select between load and add, the 64-bit add and the sticky
overflow update sit in one cycle, and the sum is plain binary in the next. No
carry-save form and no multicycle path is used on this loop.

A term t_k does not fit when its rounded magnitude lies outside [-2^63,
2^63 - 1], or a_k is an infinity or NaN. Such a term sets the flag and adds
zero. A sum that overflows the signed 64-bit range sets the flag and keeps the
wrapped low 64 bits. The flag of each component is cleared by a pass's first
term and is sticky for the rest of the pass. The pass's last term moves the
three sums and their flags into a free result slot.

SCALE is a signed 8-bit binary point (-128 to 127). A group uses one SCALE: the
value that the core holds when the group's first target is accepted travels
with each of the group's targets into its tile and to the conversion stage.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period in func and capture
     - period in shift
     - source
   * - ck_core
     - 7.5 ns
     - 40 ns
     - board SDRAM clock
   * - ck_fab
     - 10 ns
     - 40 ns
     - AHB-Lite fabric, asynchronous to ck_core

The modes are ``func`` (scan_mode 0, scan_en 0), ``shift`` (scan_mode 1,
scan_en 1) and ``capture`` (scan_mode 1, scan_en 0, at the functional
periods). Only ``fpe_cdc`` crosses between the clocks.

Crossings
---------

CTRL and SCALE move from ck_fab to ck_core as one snapshot through a request
and acknowledge handshake with toggles. A CTRL or SCALE write sets
STATUS.SYNC_PENDING, which clears once the core has acknowledged a snapshot
taken after the last such write. Software waits for SYNC_PENDING to clear
before it starts the next group, and the core takes a new SCALE at the first
target of a group.

LIST_LEN, the busy bit, the bank states and, from release 1.2, the
interaction counter return by a second handshake that the core repeats
continuously, all in one snapshot. Overflow events (x, y, z and the list overflow)
return as toggles that set sticky bits on the ck_fab side. Each crossing is
bounded by set_max_delay of 7.5 ns with set_false_path -hold.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asserted asynchronously.
``rst_fab_n`` must be released synchronously to ck_fab by the fabric's own
reset logic, because the AHB-Lite slave must take an address phase in the
first cycle after the release. Its recovery and removal are timed as an input
of ck_fab.

.. list-table::
   :header-rows: 1

   * - reset
     - ck_core side
     - ck_fab side
     - minimum length
   * - rst_core_n alone
     - every stream, bank, pass, tile and result is discarded; the core's
       copies of CTRL and SCALE return to 0
     - CTRL.ENABLE clears; SCALE, OVF and STATUS.LIST_OVF keep their values;
       STATUS.CORE_RESET reads 1 until the core is out of reset
     - 16 cycles of ck_core and of ck_fab (160 ns)
   * - rst_fab_n alone
     - the same as rst_core_n: all list, group and result state is discarded
     - every register returns to its reset value
     - 16 cycles of ck_core and of ck_fab (160 ns)

From release 1.5 the status copy, the events and the CTRL and SCALE launch
follow the core's reset two ck_fab edges after STATUS.CORE_RESET does
(Release 1.5).

A reset of either domain therefore puts the core's streaming logic into reset,
because ``rst_fab_n`` joins ``rst_core_n`` at the core's reset synchronizer.
This is on purpose. After a ck_fab reset the core cannot be told where the
sources stand, and a partial list kept across it would join the next list.

While the core is in reset, ``node_ready``, ``tgt_ready`` and ``res_valid``
are low, and the AHB-Lite side still answers (unless it is in reset itself),
with STATUS.CORE_RESET at 1. After either reset the streams stay closed until
software has restarted both sources at a list and group boundary and set
CTRL.ENABLE again.

Writing 0 to CTRL.ENABLE closes the node stream at its first list boundary
at which every accepted group has its list, and the target stream at its first
group boundary at which every accepted list has its group. Accepted work
completes. The core counts the lists started less the groups started. While
the node stream is behind, its port is open at list boundaries, and while the
target stream is behind, its port is open at group boundaries, so the stream
that is behind still delivers the list or group that the accepted work waits
for.

Both halves of every handshake stay idle while either domain is in reset. The
ck_fab side sees the core's reset through an asynchronous-assert reset
synchronizer, so the indication is raised before any toggle from the core can
be seen, and it has at least one flop fewer than the toggle synchronizers.
While it is raised, and when it falls, the receiving side of each toggle takes
the sender's level as its reference without raising an event. The same holds
on the core side, whose reset covers both domains.

Tiles take their ``rst_n`` from a register stage in the top, released one
ck_core cycle after the core's reset synchronizer.

Scan
----

Scan is full scan. In scan_mode every asynchronous reset pin is driven from its
reset port, through a mux after the last register of the reset path (the reset
synchronizers and the register stage that feeds the tiles' ``rst_n``), so no
shifting flop can reset a chain. Each tile has 4 chains, and the top has 2 on
ck_core and 1 on ck_fab. Each tile chain goes straight to its own top-level
port: tile t's chain c uses scan_in[4t+c] and scan_out[4t+c], the ck_core
chains of the top use ports 16 and 17 and the ck_fab chain port 18. No chain
mixes clocks, crosses a partition edge except at its ends, or ends on a
synchronizer's first stage, and none is longer than 1,500 flops. Clock gates
are sg13g2_slgcp_1 with scan_en on SCE. The tester holds both resets inactive
while it shifts and captures, so the constraints of those modes time no reset
path.

Clock trees and hold margins
----------------------------

The tile is 2.85 times as tall as it is wide, and its clock pin sits on the
south edge with the other pins. Each of the 83 clock gates (34 stage gates,
48 delay-line entry gates and the gate of the valid, first and last
registers) stands at the middle of the registers it drives, since a stage register spreads over up to
1.1 mm of the tile. The tree is built on ck_core as a whole, so that gated
branches are balanced against the few directly clocked registers, with cells
at most 375 um apart. That is the wire, half Metal3 and half Metal4 as the
upper tree is routed, on which an x16 inverter keeps 100 ps of slew at the
slow corner. The slew at the far end is about
s0 + ln 4 (R (c L + Cin) + r L (c L / 2 + Cin)), with R = 279 ohm, s0 = 12 ps
and Cin = 41 fF for sg13g2_inv_16, and r = 1.09 ohm/um and c = 0.195 fF/um for
the mixed wire with the slow corner's 12% of extra capacitance. It comes to
100 ps at L = 375 um (run record ``fpe_tile_clock_tree``). Leaves drive at most 8 sinks, the kit's fanout limit, and the trunk
from the pin to the root keeps to Metal3 and Metal4. The mean latency at the
port registers is 1.38, 0.88 and 0.60 ns at the slow, typical and fast
corners, and the skew 0.10 ns (whole tile sign-off run 9, release 1.1).

The top's tree takes each tile's ck_core pin as a sink with the tile's
insertion delay from its timing view, so the tile pins are reached that much
earlier than the top's own registers, and the port registers of both levels
meet within the port budgets.

Hold is repaired in two places. The tile repairs to 0.1 ns after its tree
and again after its power recovery, which leaves +0.08 to +0.10 ns at
sign-off, depending on the route (+0.105 ns in whole tile sign-off run 9). At the top, placement estimates overstate
the load of the short nets into the SRAMs' write data, and about 0.1 ns of
hold is lost from the tree's estimate to the routed top. The top therefore
repairs to 0.15 ns after its tree, and a stage after detailed routing mends
every end still under 0.1 ns on the extracted wires, which leaves +0.097 ns
at sign-off (whole top sign-off run 10).

Pipeline and timing
===================

The period is 7.5 ns. After 225 ps of setup uncertainty, about 0.4 ns of
clock-to-Q, 0.2 ns of setup, 0.18 ns for the scan mux and 5% derate, a stage
has about 6 ns of logic at the slow corner. A BF16 multiply of 8-bit
significands with its rounding fits in one stage. An add takes two stages
(alignment, then addition, normalization and rounding), and each conversion
one. Stage registers are clock-gated by their valid bit. The valid, first
and last shift registers themselves sit behind one gate that opens only on
cycles where one of their bits would change, since on the sustained workload
valid is all ones and first and last are all zeros on most cycles.

Operands that only wait for a later stage stand in delay lines rather than in
a chain of stage registers. A line of depth D is a ring of D - 1 entries and
an output register. The ring is written on every ck_core edge, one entry at a
time, each entry behind its own clock gate, and a write pointer counts the
edges modulo D - 1. The output register sits on the last stage's own gated
clock and loads the entry written D - 1 edges before, which the same edge
then overwrites. Because the pipeline never stalls and a line's input is
itself a register gated by a valid bit, the input changes only on the edges
at which a node enters the line. The ring therefore holds, for every node,
what it held when the node stood at the line's input, bubbles included, and
the output register loads exactly what a chain of D gated stage registers
would hold, on the same edges. The latency is unchanged. After a reset the
pointer restarts at entry 0, and nodes that were in flight are dropped with
their valid bits, so no node reads an entry written before the reset. Only
two registers a bit are clocked each cycle, in place of D, which matters
because on the sustained workload every stage is valid on every cycle and
valid gating saves nothing.

.. list-table::
   :header-rows: 1

   * - line
     - width
     - depth
     - from, to
   * - mass
     - 16
     - 16
     - stage 0 to 16
   * - eps2
     - 16
     - 6
     - stage 0 to 6
   * - displacement
     - 48
     - 1, 6, 10
     - stage 1 to 2, 8 and 18
   * - q (in fpe_quad)
     - 48
     - 5
     - stage 8 to 13
   * - w·q (in fpe_combine)
     - 48
     - 5
     - stage 14 to 19
   * - g (in fpe_combine)
     - 16
     - 7
     - stage 14 to 21

The line of depth 1 is a single gated register. Chains of two or three stages
(rinv, the seed and its flags, the third products, dq_z, w) stay as stage
registers, since a ring saves at most one register in three there and adds a
read mux and a clock gate per entry.

The quadrupole contraction runs beside the distance and inverse square root,
so Q is never carried down the pipeline, only q and dqd. Two shortcuts give the
same bits as the operations they replace. The square s = y0·y0 of the Newton
step is read from a second 32-entry table beside the seed, because y0 has only
32 significands. The SCALE of a pass is kept in one of two entries at the
accumulator, chosen by counting pass openings, rather than carried down the
pipe, which is safe because no more than two passes have results outstanding.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - 0
     - node and active target registered at the tile's input
   * - 1
     - displacement d
   * - 8
     - r2
   * - 9
     - e = h·s
   * - 12
     - rinv
   * - 13, 14
     - w, g
   * - 18
     - m
   * - 22
     - a
   * - 23
     - terms converted at SCALE
   * - 24
     - accumulators
   * - 25
     - result slot written

A pass's first result beat can leave the tile on the 26th ck_core edge after
the tile takes the pass's last node.

The accumulate loop is a parallel-prefix adder. The 256x64 macro's
clock-to-DOUT is 5.2 to 5.4 ns at the slow corner, which leaves about 1.3 ns
for the wire and the capture flop. The capture flops sit within 100 um of the
DOUT pins, and the bank select waits for the next stage (from release 1.6 a
multiplexer before one set of capture flops, Third 133 MHz base). The broadcast carries
208 bits plus valid, first and last. It is registered once near the SRAMs (B1)
and once for each pair of tiles in the strip (B2), and then at each tile's
input, so every tile sees the same latency and no hop is longer than about
1.2 mm.

Units
=====

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - fpe_ingest
     - node stream skid buffer, beat assembly, staging of at least two records
   * - top
     - fpe_list_buffer
     - two banks of four fpe_sram_256x64, fill and replay addresses, bank states
   * - top
     - fpe_broadcast
     - SRAM read capture, bank select, broadcast stages B1 and B2
   * - top
     - fpe_sequencer
     - pairs lists with groups, starts passes, takes a result slot for each pass
   * - top
     - fpe_target_loader
     - target stream into each tile's shadow target register
   * - top
     - fpe_result_unloader
     - tile results onto the result stream, in target order
   * - top
     - fpe_ahb_regs
     - AHB-Lite slave and registers, on ck_fab
   * - top
     - fpe_cdc
     - every crossing between ck_fab and ck_core
   * - tile
     - fpe_displace
     - displacement and fixed-to-BF16 conversion
   * - tile
     - fpe_rsqrt
     - r2, seed table, Newton step, powers of rinv
   * - tile
     - fpe_quad
     - q = Q·d and dqd
   * - tile
     - fpe_combine
     - force combine
   * - tile
     - fpe_delay_line
     - operands waiting for their stage, in a ring written once a cycle
   * - tile
     - fpe_accum
     - conversion, three 64-bit accumulators, shadow and active targets with
       their SCALE, two result slots

SRAMs, clock gates and synchronizers sit behind the wrappers
``fpe_sram_256x64`` (RM_IHPSG13_1P_256x64_c2_bm_bist, A_DLY tied to 1, BIST
inputs tied off), ``fpe_clock_gate`` (sg13g2_slgcp_1), ``fpe_sync`` and
``fpe_reset_sync``.

Tile interface
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ck_core, rst_n
     - in
     - clock, asynchronous active-low reset
   * - nd_valid, nd_first, nd_last, nd_data[207:0]
     - in
     - one node a cycle, never stalled; nd_first and nd_last mark a pass's
       first and last node (both on a one-node pass); nd_data is record bits
       207:0
   * - tl_valid, tl_word[1:0], tl_data[31:0]
     - in
     - writes one word of the shadow target: 0 pos_x, 1 pos_y, 2 pos_z,
       3 SCALE in bits 7:0; word 3 marks the shadow as loaded
   * - rs_valid, rs_ready, rs_data[63:0], rs_last, rs_ovf
     - in and out
     - the oldest result slot as three beats (acc_x, acc_y, acc_z); rs_last on
       the third; rs_ovf is the beat's flag
   * - scan_en, scan_mode, scan_in[3:0], scan_out[3:0]
     - in and out
     - scan

Each tile port connects through the top's wiring to a register in the top.
The top's share of the period covers that register's clock-to-Q (about
0.5 ns), the wire with its repeaters and any logic before it, and the tile
keeps the rest of the 7.5 ns less 0.225 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - top's share (func, capture)
     - tile's share
     - source or sink in the top
   * - nd_*
     - 4.0 ns
     - 3.275 ns
     - broadcast register B2, one hop of at most 1.2 mm
   * - tl_*
     - 4.5 ns
     - 2.775 ns
     - the target loader's output register, up to about 2.5 mm away
   * - rs_*
     - 4.5 ns in and out
     - 2.775 ns
     - the unloader's select and skid registers
   * - rst_n
     - 4.5 ns
     - 2.775 ns
     - the tile's reset register stage
   * - scan_*
     - 5.5 ns
     - 1.775 ns
     - the top's scan port at 3.75 ns plus up to 1.75 ns of wiring

Minimum delays are zero. In shift every tile port takes 9.75 ns, the top's
8 ns plus 1.75 ns of wiring. The driver is sg13g2_buf_4 and the load 20 fF,
as at the top.

When a node with nd_first enters the tile, the shadow target, its SCALE and its
loaded bit move to the active target and the loaded bit clears. A word written
in the same cycle belongs to the next pass. A tile whose active target is not
loaded computes nothing that is kept and writes no result slot. The top
guarantees that no more than two passes have results outstanding in a tile.
Writing words 0 to 2 after word 3 changes the loaded target and leaves it
marked loaded. A first term that does not fit loads zero and sets its flag. A
zero displacement converts to +0, and the negation that forms q_zz turns a
NaN into 0xFFC0, which every later operation reads as NaN.

Floorplan
=========

The outline is an L with the notch at the lower left, where the SDRAM
controller sits. The four tiles stand in one row along the upper arm, all in
orientation N with their pins on the south edge, tile 0 nearest the corner
region and tile 3 the far tile. A strip of height s runs under the row for the
whole width and carries the broadcast's second stages (one for tiles 0 and 1,
one for tiles 2 and 3), the tiles' reset stage and the target and result
buses. The corner region, Xr wide and h high, sits under the strip at the right.
It holds the eight SRAMs as one column of four pin-facing pairs beside the
notch (one macro MX, one R0, their capture flops in the channel between them)
and a logic corridor between the column and the right edge, sized by the
wires and cells that it carries (see Sizes). The right edge is the long outer
edge and carries targets, results, AHB-Lite, scan, ck_fab and rst_fab_n. The
node pins, ck_core and rst_core_n sit on the notch's top edge within 300 um
of the inner corner, facing the controller.

.. code-block:: text

   +---------+---------+---------+---------+
   | tile 3  | tile 2  | tile 1  | tile 0  |   upper arm, tiles N,
   |         |         |         |         |   pins south
   +---------+---------+---------+---------+
   | strip: B2 of tiles 2-3, B2 of 0-1     |
   +-------------node pins-+---------+-----+
                           | SRAM    |corr-|
     notch: SDRAM          | pairs,  |idor |  right edge: tgt, res,
     controller            | one     |     |  AHB, scan, ck_fab
                           | column  |     |
                           +---------+-----+

The plan's first floorplan put two tiles in each arm around a corner region
that was always two tile footprints. At the measured tile area that left the
top at 34.7% (run record ``fpe_top_floorplan``), so the row arrangement
replaced it. Its review is in the design review table.

Sizes
-----

Every size is computed in the floorplan scripts from the measured areas, and
the outline has been fixed since the RTL freeze (see Freeze). The figures
below are those of the run record ``fpe_top_corridor``.

* Tile. W is 1,300 sites (624 um of core, 627.84 um with its margins), set so
  that the notch comes to about a quarter of the box. H follows from the tile's
  cell area with scan flops (555,578 um2) at 50%: 1,780 um of core, 1,787.94 um
  of die.
* Channel c between tiles is 19.68 um, the largest step of the 0.48 um site
  grid under the 20 um limit. The box is X = 4W + 3c = 2,570.40 um wide.
* The strip and the SRAM channels are sized by the wires that cross them, at
  3.3 usable horizontal tracks per um on Metal3 and Metal5 and 85% fill:
  about 190 wires leave each SRAM channel (68.04 um), and about 530 pass the
  inner corner (s = 189 um).
* The column is 8 x 118.78 + 4 x 68.04 + 3 x 2 + 12 = 1,240.40 um high, and
  with the band above it the corner region needs at least 1,301.0 um.
* The corridor is sized by what it carries, as described below: 204.32 um.
  The corner region is then Xr = 12 um of halo + 784.48 um of SRAM + 204.32 um
  of corridor = 1,000.80 um wide.
* At 52% the corner region could be 1,315.8 um high, so the frozen
  h = 1,304.10 um lies between the least height and that one.
* The box is 2,570.40 x 3,281.04 um, and the notch 1,569.60 x 1,304.10 um,
  24.3% of it.

Since no wire crosses a macro below Metal5, the corridor carries every
vertical wire of the corner region as well as the logic that serves the
column from beside it. At the corridor's top, under B1, the global route
counts about 420 vertical wires: the selected read data (208) rising to B1,
the ingest's record data on its way down to the record slots (140), the
target words on their way up to the strip (40), and both banks' addresses,
scan and control nets. Metal2 and Metal4 at 0.48 um, less the router's
reserve, give about 3 usable vertical tracks per um, so the wires alone need
about 165 um at 85% fill. The read data rises in a lane beside the column that
the placement fences leave free (the 12 um halo and 60 um, 216 tracks), and
the other wires run over the cells on Metal4.

The cells bind. Those that stand in the corridor are B1, the ingest but for
its port (record slots and beat assembly), the list buffer's control, the
sequencer, the target loader, the AHB-Lite registers and the clock crossings.
The floorplan script finds them by their instance names and counts
109,174 um2 with scan flops. The result unloader is left out, because it
stands in the band under tile 1's result pins. At 70% density over the height
of the column and the band (1,301.0 um), the cells need 119.9 um, so the
corridor is 12 + 60 + 119.9 + 12 = 203.9 um, or 204.32 um on the site grid,
where the last 12 um is a halo along the right edge, so that the ports'
registers and buffers can stand beside their pins. The placement fences of
the corridor hold their cells at the same 70%, and at that density the global
route leaves no overflow in the corridor. For comparison, at the 50% of the
earlier fences the same cells would need 252 um, about the 250 um of the
first row floorplan.

Utilization
-----------

Tile utilization is cell area over core area, 50.0% at the floorplan as
frozen, and 51.37% with release 1.1's delay lines (see Freeze). Top
utilization is the top's cell area plus SRAM area over the L's area less the
tile footprints and the channels between them, s·X + Xr·h = 1.791 mm2. With
191,960 um2 of cells (scan flops counted) and 745,444 um2 of SRAM it is 52.3%
at the floorplan. Placement adds tie cells for the tied SRAM pins and repair
buffers, and the placed figure is 54.0%. The project's floorplan check
measures both, since sign-off's own figure counts the bounding box.

Freeze
------

The RTL was frozen at commit ``25e0f42``, and the outline with it. Later RTL
changes need a reason from a report, a review or a failing test. Three have
been made since, all given below: the accumulator's registers were named for
the register-level check (commit ``d723e9c``), the synchronizer wrappers
gained a simulation model of late resolution for the testbench (commit
``d6fc23a``), which only the testbench's define switches on and synthesis
never reads, and the tile's delay lines became rings written once a cycle for
power (release 1.1). The outline's figures stand in
``flow/outline.tcl``, and the floorplan scripts of both levels take them from
there and stop when the netlist or the macros no longer fit them.

fpe_accum was changed once after the freeze, with no change of function.
Sign-off's register-level check could not pair the accumulate loop, because
the accumulators and result slots were arrays of 64-bit words, which the RTL
reader flattens into one vector (accumulator[170]) while synthesis names each
word (accumulator[2][42]). The loop was therefore listed as retimed, and its
comparison rested on random cycles. Each component's term, accumulator and
held sums now have a register of their own inside a generate block, named
alike on both sides, and the check pairs and proves every register of the
loop. The equivalence check proved the changed RTL equal to the netlist
synthesized from the frozen RTL, and synthesis gave the same 32,273 cells
and 4,696 flops on the same cell views.

The delay lines were rebuilt after the freeze for power, with no change of
function or latency. Sign-off's power check at the typical corner, on the
activity of the sustained workload, gave the tile 58.22 mW in release 1.0
(whole tile sign-off run 8): registers 34.7 mW, combinational cells 14.1 mW and
the clock tree 9.4 mW. The five delay lines (mass 16 x 16, eps2 6 x 16 and
displacement 1, 6 and 10 stages of 48 bits, 1,168 flops) took 9.8 mW, 17% of
the tile, because with the pipeline full every stage is clocked and every bit
moves every cycle. The chains of q in fpe_quad (2.8 mW), of w·q (2.3 mW) and of g (0.9 mW) in fpe_combine were the largest
register groups after them. All seven now stand in fpe_delay_line as rings
(Pipeline and timing), and the tile's bench at its ports and the design bench
pass unchanged. On the platform's cell views, which release 1.0 already
synthesized from (31,782 cells and 4,696 flops), synthesis now gives 33,468
cells and 4,717 flops, and 17,600 um2 more cell area for the read muxes, the
entry clock gates and the pointers. The tile's utilization at the floorplan
is therefore 51.37%, outside the floorplan check's window of 50 +- 0.5%, and
the miss stands in signoff/pending and the README. Latches would be smaller than scan
flops, but they would need a scan and test plan of their own, so the entries
stay scan flops. The same activity showed the 72 valid, first and last flops
clocked on every cycle while they changed on 2% of cycles, so they got the
one clock gate described under Pipeline and timing.

Release 1.2 changes the function of the top after the freeze, and so it is
made as an ECO on release 1.1's routed top, which stays buildable as it is:
its RTL, bench and scripts do not change, and the new RTL and bench are
patches that the build applies to copies (``eco/``). Synthesis of the patched
RTL gives the ECO's reference netlist. The changed registers' fan-in cones
(the interaction counter and its pass index, the snapshot's and the copy's
new bits, and the read data outputs) are copied from it into the routed
database, matched by register name, and what becomes dead is removed. Read
data bits that had no port buffer, because they were tied low, get one. The
new cells are placed without moving any other cell. The new flops are clocked
from the nearest ungated leaves of the existing clock tree that are under the
cells' fanout limit of 8 and within 80 um; the rest go by eights onto new leaf
drivers, each a twin of the nearest leaf's driver on that driver's own input
net, and so at the leaves' depth. The ECO stops if the reference netlist
clocks a new flop from anything but a clock port. The new flops join the
top's scan chains of their own clock, each unit's as one run spliced into the
nearest link. Slew, setup and hold are repaired on the new and touched nets
only, the touched nets are routed again and release 1.1's fill returns where
it is free. Hold is then read on the extracted wires at the finish and in
sign-off, at the fast corner in every mode. The new cells join no placement
fence; an incremental global placement of the new cells alone, every other
cell locked, finds them room before the legalizer. The constraints' crossing
bounds on the status snapshot name its registers by a pattern
(u_cdc/status_snapshot_q* to u_cdc/status_copy_q*/D), so they cover the new
bits 14 to 45 unchanged. The ECO's own goals stand in its sign-off
configuration: no cell of release 1.1 moves, at most 1.5 times the copied
cones' cells are added, and no more are removed than the replaced cone holds
in release 1.1's netlist. The ECO's sign-off configuration holds the ports, pins, pin order, outline, placement and clock
tree frozen against release 1.1, and lists every cell that the ECO adds to
the tree or removes.

The outline was corrected once after the freeze, because the frozen one missed
the specification's top utilization: 50.6% at the floorplan against 52%. Its
corridor kept the 250 um that the plan had derived for the two-column
floorplan, and nothing in the row floorplan derived it. Sized from its wires
and cells, the corridor is 204.32 um, so the notch widens by 46.08 um inside
the same box and the top comes to 52.3%. The box, the tile's rows and the tile
origins are unchanged, and so is the die area goal.

.. list-table::
   :header-rows: 1

   * - item
     - at the RTL freeze
     - corrected, frozen now
   * - bounding box
     - 2,570.40 x 3,281.04 um
     - 2,570.40 x 3,281.04 um
   * - L outline, counterclockwise from the notch's top left
     - (0, 1,304.10), (1,523.52, 1,304.10), (1,523.52, 0), (2,570.40, 0),
       (2,570.40, 3,281.04), (0, 3,281.04)
     - (0, 1,304.10), (1,569.60, 1,304.10), (1,569.60, 0), (2,570.40, 0),
       (2,570.40, 3,281.04), (0, 3,281.04)
   * - notch, lower left
     - 1,523.52 x 1,304.10 um, 23.6% of the box
     - 1,569.60 x 1,304.10 um, 24.3% of the box
   * - corridor beside the SRAM column
     - 250.40 um
     - 204.32 um
   * - tile
     - 627.84 x 1,787.94 um: 1,300 sites by 471 rows of core
     - unchanged
   * - tile origins, lower left corner, orientation N
     - tile 0 (1,942.56, 1,493.10), tile 1 (1,295.04, 1,493.10),
       tile 2 (647.52, 1,493.10), tile 3 (0, 1,493.10)
     - unchanged

Layers and power
----------------

Tiles route on Metal1 to Metal4, with Metal1 rails and their supply pins on
Metal4 straps (2 um wide, every 60 um). The top routes signals up to Metal5,
which is the only layer it uses over a tile, and runs power on TopMetal1 and
TopMetal2 over the whole L, joined to the tiles' straps and to the SRAMs'
Metal4 supply pins through Metal5. The 3% static drop per rail is shared as
1.0% in the tile and 2.0% in the top.

The notch is blocked for placement and routing in the partition's own
floorplan only. Its abstract describes the L with an OVERLAP polygon and puts
no routing obstruction in the notch, so that chip integration can place the
controller there and wire it to the node pins.

Sizing
======

The first synthesis counts a tile's cells with scan flops in, and NUM_TILES is
set to 4 or 5, whichever brings 12,000 plus NUM_TILES tiles nearer 88,000
placed cells (the synthesized count plus about 15% for the clock tree and
repair). NUM_TILES = 6 is excluded, because a group of 16 would take three
passes and ingest would fall behind.

The first synthesis (run record ``first_synthesis``) gave 32,273 cells and
4,696 flops for the tile and 5,905 cells of the top's own, so NUM_TILES = 4
gives about 155,000 placed cells and NUM_TILES = 5 about 192,000. NUM_TILES is
4. Both counts are far from the estimates: the tile is 70% over its 19,000
cells and the top's own logic is half of its 12,000. The tile's arithmetic
(29 BF16 multipliers and 17 adds) and its 4,696 flops, 54% of its area with
scan, account for the difference. No function was cut or added to move the
count.

150 MHz grade
=============

Release 1.3 adds a second speed grade for boards with faster SDRAM. It is
release 1.2's RTL with ck_core at 6.666 ns (150.0 MHz) at the slow corner, the
same 225 ps of setup uncertainty, 5% OCV and hold at the fast corner, and
ck_fab at 10 ns. The tiles, the outline and the top's pins are release 1.2's,
so chip integration changes only its timing views. Throughput per tile and
cycle is unchanged, which gives 600 million interactions a second. The
levels are ``fpe_tile_150`` and ``fpe_top_150``, with their own constraints,
designs and sign-off configurations beside the 133 MHz ones, which keep
building and signing off as before. The period is 6.666 ns and not 6.667 ns
because the benches align the clocks on whole picoseconds of a half period.

Every ck_core path has 6.441 ns after the uncertainty. With about 0.45 ns of
clock-to-Q, 0.32 to 0.40 ns of scan flop setup and 5% on every delay, a stage
keeps about 5.4 ns of logic and wire at the slow corner, 0.8 ns less than at
7.5 ns.

The list buffer's read
----------------------

The read sets the grade's ceiling. The SRAM's clock-to-DOUT is 5.22 ns in the
kit's Liberty at 0.1 ns of clock slew and 10 fF, 5.48 ns with the late
derate. The capture register is a scan flop with 0.32 to 0.40 ns of setup,
the more the slower its D input, so 6.441 - 5.48 - 0.32 leaves 0.64 ns for
the wire, a buffer, the skew between the SRAM's clock pin and the capture
flop, and the derate on both clock paths. Nearly all of the wire's cost comes
from DOUT's weak drive (about 2.2 ns/pF) and the slower slew it gives the
flop, not from the wire's resistance: 50 um of Metal2 costs about 0.04 ns,
100 um 0.07 ns and 200 um 0.13 ns. At 6.0 ns nothing would be left, so 150 MHz
is the fastest grade without a change to the read.

The plan of release 1.1 already holds what the read needs. Each pair's 128
capture flops stand in the channel between its two macros, in a fence within
100 um of the DOUT pins, and the bank select waits for the next stage. The
SRAMs and the capture flops hang on the same balanced tree. One macro and its
64 flops cannot share a last buffer under the fanout limit of 8, so the
grade keeps the tree's balance rather than a shared leaf. On the grade's
routed top the worst read, bank 1's macro 3 into ``capture1_q[200]``, has
its SRAM clocked at 2.57 ns, DOUT at 8.04 ns, a buf_1 of 0.30 ns on 46 fF and
0.40 ns of setup, and meets with +0.21 ns (partial sign-off run of
fpe_top_150, the record ``grade_150``).

Partition budgets
-----------------

The tile's port delays are the top's share of the period at each port. At
7.5 ns the top took 4.0 ns at the node inputs, 4.5 ns at the target, result
and reset ports and 5.5 ns at scan. The grade splits the 6.441 ns again from
flat paths: release 1.2's routed top and tile, timed together at 6.666 ns
(``make g150-split``). For the worst path through each port group, the top's
use is the time from the mean clock arrival at the registers (3.16 ns) to
the point where the path crosses the tile's edge, for an input, and the
rest of the path's time is the tile's; for an output it is the other way
round. Each side is given its use plus half of what is left.

.. list-table::
   :header-rows: 1

   * - ports
     - top's use
     - tile's use
     - left over
     - top's share at 6.666 ns
     - tile's share
   * - nd_*
     - 2.34 ns
     - 2.94 ns
     - 1.16 ns
     - 2.9 ns
     - 3.54 ns
   * - tl_*
     - 3.79 ns
     - 1.69 ns
     - 0.96 ns
     - 4.25 ns
     - 2.19 ns
   * - rs_ready
     - 2.22 ns
     - 2.07 ns
     - 2.15 ns
     - 3.95 ns (with rs_*)
     - 2.49 ns
   * - rst_n
     - 1.85 ns
     - 1.92 ns
     - 2.67 ns
     - 3.2 ns
     - 3.24 ns
   * - rs_* out
     - 4.44 ns
     - 3.01 ns
     - -1.00 ns
     - 3.95 ns
     - 2.49 ns
   * - scan_in
     - 5.08 ns
     - 1.47 ns
     - -0.11 ns
     - 5.0 ns
     - 1.44 ns
   * - scan_out
     - 5.15 ns
     - 1.62 ns
     - -0.33 ns
     - 5.0 ns
     - 1.44 ns

The two uses of a row come from different paths, so a negative remainder
says that both sides must improve on release 1.2's layout, not that a path
fails: the worst flat result path at 6.666 ns had +0.28 ns and the worst scan
path -0.17 ns. The scan shares keep the top's port budget of 3.75 ns, which
is the tester's, and give the rest of the top's wiring 1.25 ns. Minimum
delays stay at zero and every port takes 9.75 ns in shift, as at 7.5 ns.

Paths at risk
-------------

.. list-table::
   :header-rows: 1

   * - path
     - 7.5 ns, release 1.2
     - 6.666 ns as release 1.2 placed it
     - grade, partial sign-off runs
   * - the list buffer's read into the capture flops
     - +0.76 ns at the first floorplan
     - -0.08 ns
     - +0.21 ns
   * - the tile's input path, target position to displacement
     - the tile's worst path
     -
     - +0.33 ns
   * - the broadcast into the far tile (tile 3)
     -
     - +1.19 ns flat
     - +0.75 ns
   * - the interaction counter's carry
     - +0.52 ns
     - -0.37 ns flat
     - +0.36 ns
   * - the accumulate loop
     -
     - not read
     - +0.63 ns
   * - the combine's scaled terms into its sum (the tile's worst flat path
       at 6.666 ns on release 1.2's layout)
     -
     - -0.22 ns flat
     - +0.49 ns
   * - scan ports into the far tiles
     -
     - -0.11 ns flat
     - +0.10 ns

The counter's carry is met by synthesis at the grade's period: release 1.2
placed the 7.5 ns netlist as an ECO, and the grade synthesizes and places the
whole top again. The accumulate loop keeps no timing exception at either
grade.

Floorplan, clock tree and repair
--------------------------------

The outline, the tile row, the SRAM column and the fences are release 1.1's.
The grade's top has 198,726 um2 of cells with scan flops at synthesis against
190,380 um2, and its corridor's cells need 208.0 um at release 1.1's density
of 0.70, more than the frozen 204.32 um. The grade places the corridor's
fences at 0.73, which needs 202.9 um. Its last global route leaves 10 tracks
of overflow, most beside the node port at the inner corner and two in the
corridor, which detailed routing clears. The top's edge pins are taken,
layer and shape, from release 1.2's abstract, since a first layout that
placed them anew differed in 240 shapes.

The tile's own settings serve at 6.666 ns unchanged: its placed slack was
+0.58 ns before the tree, and its tree, repair margins and power recovery
leave +0.20 ns after the route. The top's tree and its setup margin of 0.2 ns
at the tree are kept too, but at 6.666 ns the routed wires of a few long
control nets cost more than that margin: the list buffer's replay state into
the result unloader's select ran through inv_1 cells of 1.25 and 0.79 ns on
wires of over 1 mm, and read -0.24 ns on the extracted wires. The grade
therefore repairs setup once more on the extracted wires, to 0.1 ns, in the
stage that repairs hold after the route, and routes the touched nets again.

Power
-----

The grade's power goals hold the energy of an interaction to at most 3%
above release 1.2's at the typical corner on the sustained workload run at
6.666 ns: the tile at most 57.0 mW (49.34 mW x 1.125 x 1.027) and the engine at
most 284 mW (245.2 mW x 1.125 x 1.03). They stand in the grade's sign-off
configurations. The tile's goal is 2.7% above the scaled figure, slightly
tighter than 3%, as given for the release.

Second 133 MHz base
===================

Release 1.4 lays release 1.2's function out afresh at 7.5 ns, with spare
cells at both levels, so that later fixes can be made on the metal layers
alone. Release 1.2 reached the layout as an all-layer ECO on release 1.1,
and neither level had a cell that such a fix could use. The RTL is release
1.2's as make prepares it (rtl/ with the ECO's RTL patch), synthesized with
no change. The levels are ``fpe_tile_base2`` and ``fpe_top_base2``, with the
133 MHz limits, power goals of 50.0 and 246 mW as for releases 1.1 and 1.2,
and designs and build folders of their own. The top's outline and its pins'
names, layers and shapes are release 1.2's, so chip integration exchanges
only the GDS, and sign-off's frozen table holds them against release 1.2's
routed top. Releases 1.1, 1.2 and 1.3 keep building as before; the stage
scripts are shared, and what the base changes stands behind settings that
only the base's files turn on (``flow/tile/base2.tcl``,
``flow/top/base2.tcl``).

The base also mends the layout weaknesses listed for releases 1.2 and 1.3.
Release 1.2's registers now join the clock tree when it is built, instead of
hanging on twin leaf drivers, and its select stage index and interaction
counter stand in B1's fence with the select stage, together with the
counter's adder. The corridor's cells then need 208.1 um at 70% density, so
the corridor's fences hold them at 73%, as at the 150 MHz grade. The tile's
first clock cell, which release 1.1's tree builder made an x4 and which grew
the top's tree (run record ``fpe_top_clock_tree_power``), is set to an x8 as
in release 1.0; the tile's pins do not move. Repair buffers on the tiles'
long wires stayed on a straight line across the notch and were legalized
onto the strip's lowest row, so the wires started on the notch's edge and ran
into the node pins' corner. The strip's lowest 36 um west of the node pins
are therefore closed to cells, and so are the band's lowest 9 um over the SRAM
column, where the record data's repair buffers landed. The node port's gates
and the node pins' buffers join the port's fence, since outside it their
wires crossed the fence's east edge, where the strip is full. The tile's
input buffers join its input band and stand over their pins, so that the
node wires no longer climb through the band and back. The top's tree is
built to a skew bound of 0.10 ns in place of 0.15 ns, with release 1.2's
registers in it.

Two changes serve the rise lane beside the SRAM column, where the read data
climbs to B1. The column's right edge stands on an edge of the global
router's 7.2 um gcell grid (the column moves 4.8 um towards the notch, by
whole tracks, and keeps a 7.2 um slit to it), because a macro edge inside a
gcell leaves that gcell column of the lane about a third of its vertical
tracks, and the channels' mouths turn their wires up the lane there. B1's
fence keeps its area, its right and top edges, but starts above the column's
top edge and the rows closed over it and widens to the left over the band,
so that none of its rows stands in the lane's top, where the read data turns
into it. The lane's right edge, the corridor's fences and the outline do not
move.

Spare cells
-----------

Spare cells enter in the layout, after the detailed placement and before the
clock tree, and not in synthesis. The RTL and the synthesized netlist stay
release 1.2's, so sign-off's equivalence and register-level checks compare
the same function as before. A spare's inputs are tied and its outputs are
open, so it adds no register that an output can observe, no constant output
port and no unread input, and nothing for those checks to pair. A scratch
layout of release 1.1's tile with 16 clusters gave sign-off's equiv, rtl,
structure, crossings, constrained, clocks, electrical, slack and routing
checks without an allowance. Synthesis would remove cells with open outputs
unless told to keep them, and a wrapper would give the netlist a second top.
Placement also has to see where the logic that a cluster serves has landed.

The mix follows the fixes that the design's history and structure make
likely. Release 1.2's own change needed 104 registers and 318 gates, far
beyond any spare pool, so spares are sized for small fixes: a register bit's
reset value or enable, a status bit or its copy, a handshake qualifier, a
counter's enable or wrap, a gate in the broadcast's valid and last control,
and in the tile a stage flag, an accumulator select or overflow condition,
or a rounding and special-operand case in the conversions.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - serves
   * - sg13g2_sdfrbp_1
     - 3
     - a register bit, scan flop with reset
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3 each
     - a qualifier or a gate in a condition
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2 each
     - AND-OR and OR-AND terms
   * - sg13g2_mux2_1
     - 2
     - a select or a hold
   * - sg13g2_xor2_1
     - 2
     - a parity, compare or count bit
   * - sg13g2_inv_2
     - 4
     - polarity, and the inverter pairs of a buffered change
   * - sg13g2_buf_8 (top: and sg13g2_buf_16)
     - 1 (2)
     - a wire of several hundred um, along the corridor in the top
   * - sg13g2_dlygate4sd3_1
     - 2
     - hold at the fast corner on a short new path
   * - sg13g2_tielo, sg13g2_tiehi
     - 7 and 1
     - the ties, at most 8 loads each

The tile has 16 clusters: 6 for the pipeline's valid, first and last flags
and stage gates, 3 for the accumulators' select and overflow, 4 for the
conversions' rounding (the held sums and the terms) and 3 for the special
operands (the inverse square root's results and seeds and the quadrupole
input). That is 384 spares and 128 ties, 7,925 um2, about 1.0% of the
routed tile's 37,600 cells (1.4% of its cell area). The top has 10 clusters:
the AHB-Lite registers (1), the crossings and status copies (2), the target
loader (2), the result unloader (2), the list buffer's control and the
sequencer (1) and the broadcast's control (2). Its corridor's fences are
full at 73%, so a top cluster holds 16 spares (3 flops, 2 each of NAND2,
NOR2 and inverters, one each of the other gates, an x8 and an x16 buffer)
and 6 ties, 430 um2. That is 160 spares and 60 ties, 4,300 um2, about 1.2%
of its 13,200 cells.

A unit's registers are grouped by place (cut along the longer side of their
box, then moved to the nearest group's median for ten rounds), and each group
gets a cluster at the least filled 20 um bin within 100 um of its median
point. The bin must have rows, lie outside every placement blockage and a
macro's keep-out, so outside the channels between tiles and the SRAMs'
halos, and lie inside the fence of the group's cells if most of them are
fenced (B1, the list control, the unloader). In the top no bin may lie in
the SRAM column, its channels included, or in the rise lane beside it, and
where no bin within 100 um is open the search widens in steps of 100 um.
Each spare stands within 60 um (top:
80 um) of its cluster's point, and the spares are held in place (FIRM) from
there on, so later legalization moves only the function's cells. The stage
fails on a spare out of place, and its report gives each cluster's farthest
spare and farthest served register.

Every input is tied low, but RESET_B high, through tie cells of its own
cluster, at most 8 loads a tie, the cells' fanout limit. A metal-only change
cuts an input off its tie net and joins it to the new signal; a cut tie net
keeps its other loads and needs no new cell. Outputs stay open. A spare
flop's clock and scan enable are tied low and its reset high, so it holds a
constant, takes no clock power and stands outside the tree and the chains.
All spares carry the prefix ``spare_``, are marked do-not-touch so that
repair neither sizes nor removes them, and ``scripts/spare_list.py`` writes
their list (name, cell, place, cluster, unit served and nearest unit) into the
hand-off and fails on an input that is not on its cluster's tie net, an
output on a net or a tie over 8 loads.

A change that uses a spare flop joins its CLK to a leaf net of the same
clock gate as the registers that the fix changes, or to an ungated leaf with
the cluster's mux holding the flop, since a flop on another gate's leaf is
clocked only when that gate opens. The leaf must drive fewer than 8 sinks,
and the tree keeps no free slot for spares, so the nearest such leaf may be
some way off. RESET_B joins the unit's reset net, and every net that a change
taps (reset, scan_en, a data signal) keeps to the fanout limit of 8, if need
be behind the cluster's buffer. One more sink of about 23 fF (pin and 60 um
of wire) makes a leaf 14 ps later behind a buf_8 and up to 51 ps behind a
buf_2 at the slow corner, against 0.11 ns of skew over the top's registers,
so a leaf behind an x4 or stronger driver is taken where there is a choice.
Hold at the fast corner then rests on the new D path. Inside a cluster it
keeps about 0.26 ns over the flop's hold, so no delay cell is needed there;
a delay cell costs 0.55 ns at the slow corner and goes only on a path with
that much slack. A clocked
spare costs about the power of one of the unit's registers. The spares'
leakage is 108 nW in a tile and 82 nW in the top at the typical corner,
nothing beside 50 mW. A clocked spare flop must join a scan chain, which takes three more
connections: SCD from the chain's link, its Q to the next flop's scan input,
and SCE from its tie onto scan_en. The project's scan checks leave out only
spare flops whose clock is still on a tie net, so a clocked spare counts as
any flop and fails them until it stands on a chain. Unused spares are
untestable for stuck-at faults (about 1% of a tile's pin faults).

A spare stands up to 160 um (top 180 um) from its group's median, and the
farthest register that a cluster serves lies 70 to 680 um from it in the
tile (most within 300 um). On half Metal3 and half Metal4 at the slow corner,
a nand2_1 driving 300 um into a gate and a flop costs 0.46 ns more than no
wire, and 600 um 0.86 ns; the same nand2_1 into the cluster's x8 buffer
costs 0.19 and 0.25 ns. So an x1 spare drives at most 200 um (about 0.3 ns),
and anything longer goes through the x8 buffer. Whether a changed path meets
timing is for sign-off on the changed layout.

A new wire on a spare's input adds antenna area that no metal-only change
can protect with a diode: 600 um of Metal3 joined to its driver only through
Metal4 reaches a ratio of about 500 on a nand2_1's gate against 200. A change
keeps such a wire on Metal4 near the gate, or within about 240 um on the lower
layer.

Release 1.5: the core's reset indication through a synchronizer
===============================================================

The core's reset indication rises asynchronously with either reset, and up to
release 1.4 it went straight into every ck_fab decision that depends on it:
the clear of the 46-bit status copy, the status and overflow events, the CTRL
and SCALE launch, the ENABLE clear and STATUS.CORE_RESET. At the first ck_fab
edge after it rose, each flop of the copy could take the old value or 0, and a
status event at that edge could load some flops and hold others. Release 1.5
passes the indication through a two-flop ck_fab synchronizer behind the
existing wrapper (``fpe_sync``), and the decisions of more than one flop take
its output, which is called the decision. The RTL change is
``eco/eco2_rtl.patch``, applied after release 1.2's patches; the interface
description gives the outcome of a read at each ck_fab edge (Core reset
indication).

Masking the toggles of a core reset
-----------------------------------

A core reset returns the core's status request and overflow toggles to 0 at
the same instant t0 at which it raises the indication. Each toggle reaches
ck_fab through three flops and shows as an event at the fourth ck_fab edge
after t0 (E4), or at E5 when its first flop resolves one edge late. The
decision has two flops, so it stands from E2, or from E3 when it resolves
late, and an event is taken at an edge only if the decision was 0 in the
cycle before. The worst case is a toggle that resolves early against a
decision that resolves late: the event comes at E4, and the decision has
stood since E3, so it is masked. The margin is that one edge, as it was for
the raw indication at the reset's release. It holds as long as the indication
reaches the decision's first flop within one ck_fab period of the core's reset
reaching the toggle flops, which the timed path from the indicator (a ck_fab
register) to that flop ensures.

At the release the indication falls synchronously to ck_fab, so the decision
falls exactly two edges later (the bench's model of late resolution allows
three). The mask therefore lasts longer than before. The toggles of the
assertion have long passed by then, because a reset lasts at least 16 cycles
of each clock, and the release itself causes no toggle. The core's first
status round after the release is a real one. If the decision still stands
when its toggle arrives, the copy is not loaded, but the reference flop takes
the toggle in every cycle, masked or not, so the acknowledge returns and the
next round follows at once.

The uses
--------

Each use of the indication was worked through for the edge at which it
rises. The decisions of more than one flop move to the synchronized decision.
The two single-flop uses keep the indication itself, because each is whole by
construction and software times its accesses by them.

.. list-table::
   :header-rows: 1

   * - use
     - up to release 1.4
     - from release 1.5
   * - status copy clear and status event
     - 46 flops decided on the raw level, so a read could return a mix
     - the decision, one edge for all 46 flops
   * - overflow events
     - each sticky flag a single flop's decision
     - the decision, with the status event, so that both masks end together
       after a reset; a real event before E3 is still taken
   * - CTRL and SCALE launch
     - the request toggle, the dirty flag and the 9-bit snapshot decided
       apart, so a write could be dropped with no request sent
     - the decision, all of them at one edge; a launch at E1 or E2, or at E3
       when the decision is late, sends a snapshot that the core, being in
       reset, drops anyway
   * - ENABLE clear
     - a single flop's decision
     - unchanged: a single flop, cleared while STATUS.CORE_RESET reads 1
   * - STATUS.CORE_RESET
     - a single bit of the read
     - unchanged, so its timing stays that of releases 1.0 to 1.4

Keeping ENABLE and CORE_RESET on the indication keeps the rule that software
follows (set ENABLE again once CORE_RESET reads 0). A CTRL write made then
waits with SYNC_PENDING set until the decision falls, two ck_fab edges later,
and is launched at the next edge. A STATUS read between E2 and E4 can show
CORE_RESET as 1 beside the copy's old BUSY and BANK fields; the copy is 0 from
E5.

One hazard is left. The core's status snapshot has an asynchronous reset, so
a status event at E1 or E2 loads a snapshot that the reset has just cleared.
If the reset's arrival at the 46 snapshot flops spreads across the copy's
capture edge, some copy bits take the snapshot's old value and some take 0.
The window is the spread of that reset net plus a flop's setup and hold
(about 1 ns at most on a net timed only to 7.5 ns, against 10 ns), and it
opens only when a status round ends at E1 or E2. Release 1.4 shared the
hazard at E2, and at E1 its raw mask sometimes stopped the load; release 1.5
masks neither. A fix would hold the snapshot through the core's reset, a
change of 46 flops and their enables, beyond what the spares can make. It is
listed.

The change on release 1.4's routed top
--------------------------------------

Release 1.5 is a metal-only change of release 1.4's routed top, made with its
spare cells, so chip integration changes metal and via masks alone. The
synchronizer needs two flops and no gate. The reference netlist (the patched
RTL synthesized at 7.5 ns) holds exactly two registers that release 1.4's
does not, a ck_fab chain without a reset whose first flop takes the raw
indication and whose output reaches only the crossings unit. In the routed
top the indication leaves the indicator through an x8 inverter into a tree of
buffers and inverters. ``scripts/eco2_changes.py`` reads both netlists,
checks this structure, and walks the tree: every load in the crossings unit,
or every buffer whose whole subtree lies there, moves to the decision, and the
loads in the registers unit (ENABLE's gate and CORE_RESET's read mux) stay.
It writes the change as cuts and joins of (instance, pin, net):

* four pins move from the running-high net of the tree to the decision: the
  two gates of the copy's load and hold, the overflow gate of LIST_OVF, and
  the buffer that feeds the other three overflow gates and the launch;
* the first flop's D joins the raw net, and its Q feeds the second flop;
* the second flop's inverted output (running high, as the moved pins expect)
  drives the four pins through the cluster's x8 buffer, since they lie up to
  200 um away (205 um of wire) and the plan keeps an x1 output within 200 um;
* both flops' clocks join ``clknet_leaf_13_ck_fab``, an ungated ck_fab leaf
  behind an x8 inverter with 6 sinks, the nearest leaf with room for two
  (8 sinks after);
* both flops join the ck_fab scan chain between ``status_copy_q[21]`` and
  ``status_copy_q[19]`` (the second flop's Q feeds the chain), and their SCE
  the nearest scan enable net with room (``net5663``, 3 loads before).

The spares are ``spare_cdc_1_sdfrbp_1_0``, ``spare_cdc_1_sdfrbp_1_1`` and
``spare_cdc_1_buf_8_0`` of cluster cdc_1, the crossings cluster beside the
copy; the other one (cdc_0) lies about 290 um further from the pins. Their
RESET_B stays on the cluster's tie-high net, since no synchronizer behind the
wrapper has a reset: the chain flushes within the shortest reset, and while
rst_fab_n holds the copy and the events' flops in reset their own resets
rule. The tie net that fed the flops' other inputs loses all its loads and its
wire, and stays on its tie cell: a tie with no connection at all would count
as a removed cell in sign-off's frozen figures.

The metal-only stage (``flow/metal_eco/1_reconnect.tcl``) applies a change
file to the routed database, checks that every touched net keeps one driver
and at most 8 loads and that no input of a touched cell is left open, routes
the touched nets incrementally, runs the router's DRC and antenna checks, and
writes DEF, netlist, GDS and parasitics by corner. It refuses any change that
adds, removes, moves or resizes a cell. Release 1.4's trial runs through the
same stage from its own change file (``tests/cases/metal_eco_trial.tsv``), and
leaves ``make signoff``, since the release's own sign-off now covers the
stage; ``make signoff-trial`` still runs it.

The new short paths are the first flop's Q to the second's D (29 um on one
leaf), the raw net into the first flop and the two scan links; sign-off's
slack check times all of them at the fast corner, and the cluster's delay
cells stand by if one misses. The longest new wire, from the x8 buffer to the
moved pins, keeps over 7 ns of setup slack at the slow corner, since ck_fab
runs at 10 ns.

Third 133 MHz base (release 1.6)
================================

Release 1.6 lays release 1.5's function out afresh at 7.5 ns, with release
1.4's spare mix, counts and clusters, so that both levels return to their
utilization windows on the frozen outlines. The levels are ``fpe_tile_base3``
and ``fpe_top_base3``. The sources are release 1.5's with the base's patches
(``eco/base3_*.patch``), made by ``make b3-src``. The top's outline, pins and
pin order are release 1.2's, held by sign-off's frozen table as in release
1.4. The figures below come from the layouts and runs in the run record
``base_3``.

The windows are the specification's starting utilizations. The tile's is
50% within 0.5 point at the floorplan, measured by the tile's floorplan
check. The top's is 52% within 2 points, judged after placement, where
the top's cells first include the tie cells of the SRAMs and the placement's
repair (release 1.4's top stood at 52.7% at the floorplan and 54.3% after
placement); the aim is 53.5%, so that the top does not sit at the window's
edge.

Area recovery
-------------

At the floorplan the tile's utilization is its synthesized cells, with every
flop counted as the scan flop that replaces it (63.5 um2 against 49.0 um2),
over the frozen core of 1,110,957 um2. Release 1.4's tile had 502,337 um2 of
synthesized cells and 4,717 flops, 570,940 um2 at the floorplan by the
floorplan check (51.39%, where 14.5 um2 a flop gives 570,734 um2; the swap
uses a few larger scan flops). The
flops take 300,000 um2 of the routed tile. The five delay lines of release
1.1 hold 1,168 of the flops, and their read multiplexers, entry clock gates
and pointers add 17,000 um2 of logic. Placement adds 16,500 um2 of repair
buffers and sizing, the spares 7,925 um2, and the clock tree, hold repair and
routing another 17,300 um2 (612,690 um2 at sign-off); none of these count at
the floorplan.

The top's utilization after placement is 54.3% in release 1.4, with 227,003
um2 of cells: 170,000 um2 of scan flops (2,671), 24,000 um2 of logic, 14,000
um2 of tie cells and 17,400 um2 of repair buffers and inverters. Synthesis
gives 160,057 um2 before the scan swap, so placement adds 28,000 um2. Of the
tie cells, 1,648 drive the SRAMs' tied pins (BIST inputs, write mask and
delay select), one cell a pin, 11,960 um2. The rest of the ties hold the
RESET_B pins of the top's flops without reset.

Each change below was measured on its own before the next was chosen.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - gain
     - cost
   * - synthesis maps at high effort
     - tile
     - 12,777 um2 (502,337 to 489,560 um2, 51.39% to 50.24%)
     - none at the ports; the tile's slack after routing is +0.748 ns
   * - the displacement lines do not store exponent bit 6
     - tile
     - 51 flops and 3,122 um2 (to 486,438 um2, 49.89%)
     - none; 15 fewer flops clock each cycle (the written entries and the
       output registers)
   * - synthesis maps at high effort
     - top
     - none (6,042 cells either way)
     - 
   * - the SRAMs' tied pins share tie cells
     - top
     - none; the placement repair puts back a buffer behind each shared
       tie (1,392 ties removed, 1,419 buffers added, 54.4%)
     - 
   * - the placer keeps no repair of its own
     - top
     - none; the repair after placement adds more (54.5%)
     - 
   * - sizing recovered after the setup repair, to 0.5 ns
     - top
     - 1,596 um2
     - -0.747 ns of setup and fanout misses after routing, so rejected
   * - one set of capture flops per channel, behind a bank multiplexer
     - top
     - 208 flops and 13,496 um2 placed (228,335 to 214,839 um2, 54.4% to
       53.6%)
     - a multiplexer on the read path (+0.81 ns of slack before); one
       clock gate per channel

A displacement is the difference of two 32-bit positions in 16.16 fixed
point, so its magnitude stays below 2^32 units of 2^-16. Its BF16 exponent is
therefore 0 or lies in 111 to 143, and in that range exponent bit 6 equals bit
5. The three lines that carry the displacement to stages 2, 8 and 18 store 15
bits of each axis, and the tile restores bit 6 from bit 5 where it reads. The
function does not change: every value that the lines can hold reads back
unchanged. The registers of those lines are no longer those of release 1.5,
so the equivalence check proves the base's netlist against the base's RTL
only; a comparison bench runs the base's tile beside release 1.5's from reset
and from drawn start states that the tile can reach, with each line's bit 6
drawn equal to its bit 5 (tb/README.rst).

The tile meets its window with both changes (49.89% at the floorplan);
synthesis alone brought it inside (50.24%), and the displacement lines bring
it to the aim. The top did not move with synthesis nor in three attempts in
the layout, which showed what holds it: the
scan flops (75% of its cells), one tie cell for each tied SRAM pin, which the
placement repair keeps for pins of blocks, and the buffers on the broadcast's
and the write data's long wires. Its flops had to go. Release 1.5 captures
each bank's read data in a set of 208 flops of its own, and B1 selects the
bank. Only one bank is read at a time, so one set serves both, behind a
multiplexer between each pair's two macros. The multiplexer's select is the
bank of the read, registered at the edge that issues it (output_bank_q), so
that it stands about 2 ns before the read data, also when one list's last
read of one bank is followed by the next list's first read of the other. The two macros of a pair face
each other across the channel, so that bit i of both banks stands at the same
x, 68 um apart, and the multiplexer adds about 0.3 ns to a path that had
0.81 ns to spare at the slow corner. B1 then registers the captured node as
it is. Every load of B1 with a valid node takes the same value as in release
1.5; the registers differ, so a comparison bench stands in for the proof
(tb/README.rst). Each channel's flops (64, 64, 64 and 16, since the last
macro carries bits 192 to 207) have their own clock gate in the channel,
enabled by the registered read valid (output_valid_q), which is the mend
that release 1.5's record names for the top's clock insertion; its effect on
five placer draws stands in the run record. The top then stands at 53.6%
after placement, 0.1 point over the aim (2,100 um2). The multiplexers sit
between the SRAM outputs, which scan cannot set, and the capture flops, so
their data inputs are not tested by scan, where release 1.5's bank select
stood between scan flops; no test-coverage figure was computed.

The floorplan checks judge the windows on both sides. Sign-off holds the
routed levels near them through goals on cell_area_um2, which counts the
routed cells, so they are a stand-in and not the window itself: each bound
is a window's edge plus what release 1.4 gained from that point to its
sign-off. For the tile that is 41,750 um2 over 561,033 um2 (50.5% of the
core) and 549,924 um2 (49.5%), 591,700 to 602,800 um2; for the top 37,307 um2
over 221,668 um2 (54.0% of the top's area, less the SRAMs) and 150,031 um2
(50%), 187,300 to 259,000 um2. The base's levels come to 594,733 um2 and
251,460 um2. A level whose growth after the floorplan differs from release
1.4's by more than the window's margin could pass the goal and miss its
window, which the floorplan checks would show.

Status snapshot through a core reset
------------------------------------

Release 1.5 left one hazard: the core's status snapshot was reset
asynchronously, so a status event at E1 or E2 could load a snapshot that the
reset was clearing, some bits old and some 0. In release 1.6 the snapshot has
no reset and loads only at a round's launch. A flop reset with the core
(status_running_q) allows launches one edge after the reset releases, so that
the reset net itself never reaches a data pin. A first revision that gated
the load with the reset net directly made that net a data net too; the
repair then buffered it for the snapshot's enables, and the rst_fab_n
recovery paths through it missed by 1.32 ns after the tree (run record
base_3). A status event at E1 or E2, or at E3 when the decision is late, now
loads the round in flight whole.

A reset asserted within the reset tree's delay (about 1 ns) before a launch
edge can still let that launch load a snapshot from sources that the reset
has partly cleared. That snapshot is never copied: its request toggle changes
after t0, so its event arrives at E4 at the earliest, when the decision
stands, and the first launch after the release loads the snapshot anew. A
simulation without delays cannot show this case; it rests on the argument
here. The reads by edge and the
first round after the release stand in the interface (Status snapshot through
a core reset).
