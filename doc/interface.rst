==========================
Eskolaite-FPE interface
==========================

The engine (``fpe_top``) has three streams on ck_core, an AHB-Lite slave on
ck_fab, and scan. Every stream uses valid and ready: a beat moves on a rising
edge of ck_core where both are high, and a source holds its beat until it
moves. Formats and arithmetic are in the plan; this page gives what is seen at
the ports and registers. It holds for both speed grades, which differ only in
the ck_core period (Speed grades).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ck_core
     - in
     -
     - core clock, 7.5 ns (133.3 MHz) or 6.666 ns (150 MHz) by grade
   * - rst_core_n
     - in
     - async
     - core reset, active low
   * - ck_fab
     - in
     -
     - 100 MHz AHB-Lite clock
   * - rst_fab_n
     - in
     - ck_fab
     - fabric reset, active low, asserted asynchronously and released
       synchronously to ck_fab
   * - node_valid, node_ready
     - in, out
     - ck_core
     - node stream handshake
   * - node_data[63:0]
     - in
     - ck_core
     - one quarter of a node record, beat b carries bits [64b+63:64b]
   * - node_last
     - in
     - ck_core
     - on beat 3 of a list's last node; ignored on beats 0 to 2
   * - tgt_valid, tgt_ready
     - in, out
     - ck_core
     - target stream handshake
   * - tgt_data[63:0]
     - in
     - ck_core
     - beat 0 {pos_y, pos_x}, beat 1 {reserved, pos_z}
   * - tgt_last
     - in
     - ck_core
     - on beat 1 of a group's last target; ignored on beat 0
   * - res_valid, res_ready
     - out, in
     - ck_core
     - result stream handshake
   * - res_data[63:0]
     - out
     - ck_core
     - acc_x, acc_y, acc_z of one target
   * - res_ovf
     - out
     - ck_core
     - overflow flag of the component on res_data
   * - res_last
     - out
     - ck_core
     - on the acc_z beat of a group's last target
   * - ahb_hsel, ahb_haddr[4:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     - ck_fab
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - ck_fab
     - AHB-Lite slave outputs
   * - scan_en, scan_mode
     - in
     -
     - scan shift enable and test mode, 0 in functional use
   * - scan_in[18:0], scan_out[18:0]
     - in, out
     -
     - chains: 4t+c for tile t chain c, 16 and 17 top ck_core, 18 top ck_fab

Speed grades
============

The engine is built in two speed grades from release 1.2's RTL. Both have the
same ports, pins and function, cycle for cycle, and ck_fab at 10 ns. The
133 MHz releases 1.5 and 1.6 change the function where the interface says so
(Core reset indication, Status snapshot through a core reset); the 150 MHz
grade does not carry those changes. Release 1.7 adds the clean stop (Where
requests meet) to both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - levels
     - ck_core period
     - ck_fab period
   * - 133 MHz
     - ``fpe_tile``, ``fpe_top`` (releases 1.0 to 1.2), ``fpe_tile_base2``
       and ``fpe_top_base2`` (1.4), ``fpe_top-eco2`` (1.5),
       ``fpe_tile_base3`` and ``fpe_top_base3`` (1.6), ``fpe_tile_base3``
       and ``fpe_top_r17`` (1.7)
     - 7.5 ns
     - 10 ns
   * - 150 MHz
     - ``fpe_tile_150``, ``fpe_top_150`` (1.3), ``fpe_tile_150`` and
       ``fpe_top_150_r17`` (1.7)
     - 6.666 ns
     - 10 ns

Every figure on this page that depends on the ck_core period is therefore
given in cycles, with T_core and T_fab for the two periods, and derived where
it is stated. The table below gives each one's value at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - in cycles
     - at 7.5 ns
     - at 6.666 ns
   * - throughput on the sustained workload
     - NUM_TILES (4) interactions a ck_core cycle
     - 533.3 million interactions a second
     - 600.1 million interactions a second
   * - minimum length of rst_core_n and of rst_fab_n
     - 16 ck_core and 16 ck_fab cycles, whichever is longer
     - 160 ns
     - 160 ns
   * - STATUS.CORE_RESET reads 0 in every read ending later than this after
       the last release
     - 6·T_fab, which covers 3·T_core + 3·T_fab
     - 60 ns
     - 60 ns
   * - status copies read 0 in every read ending this long or more after
       the first assertion of rst_core_n (release 1.5)
     - 5·T_fab
     - 50 ns
     - 50 ns
   * - status copies: every read ending at or before this after a change
       shows the old value
     - T_core + 4·T_fab
     - 47.5 ns
     - 46.666 ns
   * - status copies: every read ending at or after this after a change
       shows the new value
     - 5·T_core + 10·T_fab
     - 137.5 ns
     - 133.33 ns
   * - STATUS.SYNC_PENDING reads 0 in every read ending at or after this
       after the last CTRL or SCALE write
     - 10·T_core + 10·T_fab
     - 175 ns
     - 166.66 ns
   * - OVF shows an overflow in every read ending at or after this after
       its result beat moves
     - 6·T_fab
     - 60 ns
     - 60 ns
   * - STATUS.LIST_OVF shows a list overflow in every read ending at or
       after this after LIST_LEN takes the list's length
     - T_core + 6·T_fab
     - 67.5 ns
     - 66.666 ns
   * - OVF may miss an overflow whose result beat moves less than this
       before rst_core_n is asserted
     - 3·T_fab from release 1.5, 5·T_fab before it and in the 150 MHz grade
     - 30 ns (50 ns up to release 1.4)
     - 50 ns
   * - STATUS.LIST_OVF may miss a list overflow whose length LIST_LEN takes
       less than this before rst_core_n is asserted
     - T_core + 3·T_fab from release 1.5, T_core + 5·T_fab before it and in
       the 150 MHz grade
     - 37.5 ns (57.5 ns up to release 1.4)
     - 56.666 ns
   * - INTERACTIONS wraps at the full rate after
     - 2^30 ck_core cycles
     - 8.05 s
     - 7.16 s
   * - longest interval between two reads of INTERACTIONS that the host
       differences
     - (2^30 - 5)·T_core - 6·T_fab
     - 8.05 s
     - 7.16 s

The throughput is one interaction per tile and ck_core cycle (the plan,
Throughput), so it scales with the clock: 4 / 7.5 ns and 4 / 6.666 ns.

Each reset must be held for 16 cycles of each clock with both clocks running
(the plan, Resets). The three-flop synchronizers between the clocks have no
reset and flush while it is held. ck_fab is the slower clock at both grades,
so its 16 cycles (160 ns) set the length at either grade.

Streams
=======

Node ingest
-----------

Four beats make one node and a list ends with ``node_last``. ``node_ready`` is
low while the core is in reset. While CTRL.ENABLE is 0 it is high only within
a list and at a list boundary at which an accepted group waits for its list,
so a list in progress completes and the lists that accepted groups wait for
are still taken (Where requests meet). With both banks holding lists that
wait for their groups, ``node_ready`` stays high until the staging buffer is
full and then falls.

Targets
-------

Two beats make one target and a group ends with ``tgt_last``. ``tgt_ready``
is low while the core is in reset. While CTRL.ENABLE is 0 it is high only
within a group and at a group boundary at which an accepted list waits for its
group, so a group in progress completes and the groups that accepted lists
wait for are still taken (Where requests meet). The SCALE that the core holds
when a group's first target is accepted serves the whole group.

Results
-------

Results leave in the order in which their targets were accepted, three beats a
target. ``res_valid`` is low while the core is in reset. ``res_ready`` may be
held low for any time; passes continue until both result slots of the tiles
are taken, then wait without losing anything.

AHB-Lite slave
==============

Transfers with ``ahb_hsel`` and ``ahb_hready`` high and ``ahb_htrans`` NONSEQ
or SEQ start an address phase. Word transfers (``ahb_hsize`` = 2) at
word-aligned addresses complete with no wait state and an OKAY response. Any
other size or alignment gets a two-cycle ERROR response and changes nothing.
Addresses 0x18 and 0x1C read as zero and ignore writes; so did 0x14 up to
release 1.1. IDLE and BUSY transfers get a zero-wait OKAY.

``rst_fab_n`` is the slave's reset. While it is low the slave drives
``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and read data 0, and takes no
address phase. The slave takes an address phase in the first cycle after
``rst_fab_n`` is released.

Registers
=========

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - access
     - reset
     - contents
   * - 0x00
     - CTRL
     - 0
     - RW
     - 0
     - ENABLE: accept lists and targets; cleared by either reset
   * - 0x04
     - SCALE
     - 7:0
     - RW
     - 0
     - signed binary point of the accumulated terms
   * - 0x08
     - LIST_LEN
     - 8:0
     - RO
     - 0
     - nodes kept of the last list written into a bank (1 to 256)
   * - 0x0C
     - STATUS
     - 0
     - RO
     - 1
     - CORE_RESET: the core is in reset
   * -
     -
     - 1
     - RO
     - 0
     - BUSY: a list, target, pass or result is in the core
   * -
     -
     - 3:2, 5:4
     - RO
     - 0
     - BANK0, BANK1: 0 empty, 1 filling, 2 full, 3 replaying. After either
       reset the first list fills BANK0, and lists then alternate.
   * -
     -
     - 6
     - RO
     - 0
     - SYNC_PENDING: a CTRL or SCALE write has not yet been acknowledged by
       the core
   * -
     -
     - 8
     - W1C
     - 0
     - LIST_OVF: a list had more than 256 nodes
   * - 0x10
     - OVF
     - 2:0
     - W1C
     - 0
     - sticky overflow of z, y and x (bit 0 is x)
   * - 0x14
     - INTERACTIONS
     - 31:0
     - RO
     - 0
     - interactions issued, modulo 2^32 (release 1.2); writes are ignored

Bits not listed read as zero and ignore writes.

STATUS.CORE_RESET rises as soon as either reset is asserted and falls after
the later one is released: every read whose data phase ends more than six
ck_fab cycles after the release reads 0. The core's reset synchronizer takes
two ck_core edges and the indication two ck_fab edges, and the bound allows
each of them one more edge to resolve. That is at most 3·T_core + 3·T_fab,
and since T_core is shorter than T_fab at both grades, six ck_fab cycles cover
it. In scan mode both synchronizers are bypassed, so CORE_RESET follows the
reset ports at once.

SYNC_PENDING reads 0 in every read ending 10·T_core + 10·T_fab or more after
the last CTRL or SCALE write, so software that waits for it before a group
waits at most that long. A write is launched at the ck_fab edge after its data
phase or, while the round before it still runs, at the edge after that round's
acknowledge arrives. That round may have been launched at the write's own
edge, without it. A round in which every synchronizer takes its extra edge
lasts up to 5·T_core + 4·T_fab: up to T_core to the first ck_core edge, four
ck_core edges through the request synchronizer and the acknowledge flop, up to
T_fab to the first ck_fab edge, and three ck_fab edges through the acknowledge
synchronizer. Two rounds, the launch edge and the read's data phase make up
the bound. For a write made while STATUS.CORE_RESET reads 1, and whenever the
core is reset before the bound has passed, the same bound counts from the fall
of STATUS.CORE_RESET. The launch then comes at most four ck_fab edges after
that fall, and the minimum reset length leaves no earlier round in flight.

OVF shows an overflow in every read ending 6·T_fab or more after the result
beat that carries it moves, and STATUS.LIST_OVF shows a list overflow in every
read ending T_core + 6·T_fab or more after LIST_LEN takes that list's length
(Status copies). A component's overflow toggle changes one ck_core edge after
the beat enters the result port's register, which is at or before the edge at
which the beat moves, and the list overflow toggle changes one ck_core edge
after LIST_LEN does. A toggle then takes up to T_fab to the first ck_fab edge
and three more ck_fab edges through its synchronizer with the extra edge. The
sticky bit is set at the next edge, and a read ending one edge later returns
it.

A core reset can stop an overflow on this path. The core's toggles return to
0 at t0, the assertion of rst_core_n, and the ck_fab side takes no overflow
event once its mask has risen (Core reset indication). By the count above, a
toggle that changes at an instant t1 sets its sticky bit at the fifth ck_fab
edge after t1 at the latest. In the 150 MHz grade, and in the 133 MHz engine
up to release 1.4, the indication masks the events from t0. The bit is then
sure to be set when t1 lies 5·T_fab or more before t0, since the fifth edge
after t1 comes before t0. From release 1.5 the decision masks them, and a
bit can still be set at E2. The fifth edge after t1 is the second edge after
t1 + 3·T_fab, so it comes at or before E2 whenever t1 lies 3·T_fab or more
before t0. Each window is reached when the toggle's synchronizer takes its
extra edge and, from release 1.5, the decision takes none. A result
overflow's toggle changes at or before the edge at which its beat moves, and
a list overflow's toggle T_core after LIST_LEN takes the list's length, which
gives the figures in Where requests meet.

Status copies
-------------

BUSY, BANK0, BANK1 and LIST_LEN, and from release 1.2 INTERACTIONS, are
copies of core state. All five travel in one snapshot, so every read returns
them as they stood at one ck_core edge, never bits from two edges. The core
takes a snapshot at a ck_core edge and sends a request toggle through a three-flop
synchronizer to ck_fab. The copy is loaded three ck_fab edges after the first
ck_fab edge that follows the snapshot, and the toggle returns through another
three-flop synchronizer, after which the core takes the next snapshot at once.
A round of this handshake takes less than four ck_fab and four ck_core
cycles, or five of each if every synchronizer takes one more edge to resolve.

For a change that the core makes at a ck_core edge E, the registers lag as
follows.

* A read whose data phase ends at or before the fourth ck_fab edge after
  E + T_core still shows the old value. The first snapshot that holds the
  change is taken at the next ck_core edge at the earliest, and its copy is
  loaded at that fourth edge at the earliest. A read ends on a ck_fab edge,
  so the first read that can show the change ends at the fifth ck_fab edge
  after E + T_core, more than T_core + 4·T_fab after E.
* Every read whose data phase ends 5·T_core + 10·T_fab or more after E shows
  the new value. The snapshot that holds the change is taken less than one
  round (five cycles of each clock) after E, and its copy is loaded less than
  five ck_fab cycles after the snapshot.

A change therefore first shows in a read ending between T_core + 4·T_fab and
5·T_core + 10·T_fab after E (Speed grades gives both at each grade). A read
that ends 47.0 ns after a change may show it at 6.666 ns, but never at 7.5 ns.
The bench checks both bounds at either period (Testbench, Release 1.2).

The lower bound is reached when the snapshot that holds the change is taken
at E + T_core just before a ck_fab edge. When the acknowledge resolves in its
nominal cycle, the snapshot falls on the fourth ck_core edge after the ck_fab
edge that returned it, more than 3·T_core and at most 4·T_core later. At both
grades that span holds instants just before a ck_fab edge, so the bound can be
reached. The upper bound needs every synchronizer to take its extra edge.

The core changes this state at these edges:

* BUSY rises at the edge at which an idle core accepts a beat on either
  stream, and falls at the edge at which the last result beat moves while no
  list or target is left in the core.
* LIST_LEN takes a list's length at the edge at which its last record enters
  a bank (or, in a list of more than 256 nodes, is dropped), two ck_core edges
  after its last beat is accepted when a bank is free to fill.
* INTERACTIONS (release 1.2) rises at each ck_core edge at which the
  broadcast's last stage takes a node of a pass for the tiles, by the number
  of targets in that pass (1 to NUM_TILES). That edge is the one after which
  the node stands on the tiles' node inputs. It counts modulo 2^32, so
  2^32 - 1 is followed by 0 plus the rest of the step, and it returns to 0 on
  either reset, like every other register of the core. The count after a
  stream of work is the sum over its passes of nodes times targets; for a
  group of G targets and a list of N nodes that is G·min(N, 256), since a
  longer list replays with its first 256 nodes. At the full rate of
  NUM_TILES interactions a cycle the count wraps every 2^32 / 4 = 2^30
  ck_core cycles. The host takes differences modulo 2^32, which are right
  while fewer than 2^32 interactions lie between the two counts. Each read
  returns the count as it stood at one instant between the two lag bounds
  before its data phase ends, so two counts can lie up to the bounds'
  difference, 4·T_core + 6·T_fab, further apart than their reads. Reads whose
  data phases end at most (2^30 - 5)·T_core - 6·T_fab apart therefore hold at
  most 2^30 - 1 ck_core edges between their counts, and at most 2^32 - 4
  interactions. The host reads at least that often, 5·T_core + 6·T_fab less
  than the wrap (8.05 s at 7.5 ns and 7.16 s at 6.666 ns).

The snapshot grew from 14 to 46 bits in release 1.2. It is taken, held and
copied as before, by the same toggles and at the same edges, so the round and
both lag bounds above are unchanged and hold for INTERACTIONS as well.

Core reset indication (release 1.5)
-----------------------------------

Either reset raises the core's reset indication asynchronously: rst_core_n
and rst_fab_n both reset the core, and ck_fab sees the core's reset through a
two-flop reset synchronizer that is asserted at once and released after two
ck_fab edges. Up to release 1.4 the indication itself cleared the status copy,
masked the status and overflow events, held back the CTRL and SCALE launch,
cleared CTRL.ENABLE and was read as STATUS.CORE_RESET. Since it rises between
ck_fab edges, each flop of the 46-bit copy could take the old value or 0 at
the edge after it rose.

From release 1.5 the indication also passes through a two-flop ck_fab
synchronizer, whose output is called the decision. The copy's clear, the status
and overflow events and the CTRL and SCALE launch take the decision, so every
bit of the copy switches at the same ck_fab edge. CTRL.ENABLE's clear and
STATUS.CORE_RESET still take the indication itself, as before: each is a
single flop or a single bit, and they keep the timing that software relies on
(ENABLE can be set once CORE_RESET reads 0).

In what follows, t0 is the assertion of the first of the two resets, and E1,
E2, ... are the ck_fab edges after t0. The decision is 1 from E2, or from E3
when its first flop resolves one edge late (the synchronizers' spread of one
edge). The copy is cleared at the edge after the decision rises, E3 or E4.

.. list-table:: Reads after rst_core_n alone is asserted
   :header-rows: 1

   * - data phase ends at
     - INTERACTIONS, BUSY, BANK0, BANK1, LIST_LEN
     - STATUS.CORE_RESET
   * - E1
     - the copy as it was before t0
     - 1, or 0 if t0 falls within the edge's setup time
   * - E2 or E3
     - the copy before t0, or 0 after a status event at E1 or E2
     - 1
   * - E4
     - 0, or the copy before t0 if the decision is late
     - 1
   * - E5 and later, while the core is in reset
     - 0
     - 1

A status event at E1 or E2 comes from a round that the core began before t0.
It loads the core's snapshot, which the reset has cleared to 0, so the copy
reads 0 from then on. Without such an event the copy keeps its value up to
the clear at E3 or E4. The copy switches as one register at one edge, so a
read never returns a mix of two values, with one exception that release 1.5
leaves as it was: a status event at E1 whose snapshot the reset clears within
the copy's setup and hold window can load some bits of the snapshot and some
zeros, since the snapshot is reset asynchronously (the plan, Release 1.5).
The first read that returns 0 ends at E5 at the latest, 5·T_fab (50 ns) after
t0 or less. A read of STATUS at E2 to E4 can show CORE_RESET as 1 beside the
copy's old BUSY and BANK fields. Under rst_fab_n the slave itself is held in
reset, its read data are 0, and the copy is cleared at once.

While the decision stands, the copy is held at 0 and no status event loads
it, no overflow event is taken, and no CTRL or SCALE snapshot is launched. A
status or overflow toggle that the reset itself causes (the core's request and
overflow toggles return to 0 at t0) passes a three-flop synchronizer, so it
shows as an event at E4 at the earliest, when the decision stands even if it
resolved late. A CTRL or SCALE write that was waiting at t0 may still be
launched at E1 or E2, or at E3 when the decision is late. The core, being in
reset, drops that snapshot, as for a snapshot in flight.

After the last release, the core leaves reset two ck_core edges later (three
if its synchronizer resolves late), the indication falls two or three ck_fab
edges after that, and STATUS.CORE_RESET reads 0 as before (six ck_fab cycles
after the release at the latest). The decision falls two or three ck_fab
edges after the indication. Until then a CTRL or SCALE write waits with
SYNC_PENDING set, and it is launched at the first edge after the decision
falls. The core takes its first status snapshot at its first ck_core edge out
of reset. If the decision still stands when that round's toggle arrives, the
copy is not loaded; the toggle is still taken as the reference and
acknowledged, so the next round follows at once. The copy holds 0 meanwhile,
which is also the core's state after a reset. The core changes that state only
after CTRL.ENABLE has reached it, which takes a launch after the decision has
fallen, so every change after a reset shows within the bounds of Status
copies.

Status snapshot through a core reset (release 1.6)
--------------------------------------------------

From release 1.6 the core's status snapshot has no reset. It is loaded only
at the launch of a status round, together with the request toggle, and a core
reset stops every load from t0 on, so the snapshot holds the value that the
last round before t0 launched. A status event at E1 or E2, or at E3 when the decision is late,
comes from that round and therefore loads a whole snapshot that the core
held before t0, and no longer a cleared one. The reset never reaches the snapshot's flops, so
the mixed read of release 1.5 at E1 cannot occur.

.. list-table:: Reads after rst_core_n alone is asserted, release 1.6
   :header-rows: 1

   * - data phase ends at
     - INTERACTIONS, BUSY, BANK0, BANK1, LIST_LEN
     - STATUS.CORE_RESET
   * - E1
     - the copy as it was before t0
     - 1, or 0 if t0 falls within the edge's setup time
   * - E2 or E3
     - the copy before t0, or the snapshot of the round in flight at t0 after
       a status event at E1 or E2
     - 1
   * - E4
     - 0, or, if the decision is late, what E3 read or the snapshot of the
       round in flight after a status event at E3
     - 1
   * - E5 and later, while the core is in reset
     - 0
     - 1

Every value that a read returns is therefore either 0 or a status that the
core held at the launch of a round, whole. The snapshot of the round in
flight is the newest such status, one round newer than the copy before t0.

The first status round after the last release starts one ck_core edge later
than in release 1.5: the core's first edge out of reset sets the flop that
allows launches, and the round is launched at the second edge, with its
snapshot. A round launched while the core was in reset is not possible, so a
snapshot that the copy loads after the release is always the core's state
after the reset.

In scan mode both reset synchronizers are bypassed, the indication follows the
reset ports at once, and the decision follows it two ck_fab edges later.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SCALE written while a group runs
     - The running group keeps the SCALE it started with. The new value serves
       the first group whose first target is accepted after SYNC_PENDING has
       cleared. A group started while SYNC_PENDING is 1 may use either value.
   * - CTRL.ENABLE written to 0
     - The node stream closes at its first list boundary at which every
       accepted group has its list, and the target stream at its first group
       boundary at which every accepted list has its group. A list is
       accepted when its first beat is accepted, and a group when its first
       target's first beat is accepted. Accepted work completes. The core
       registers its count of lists started less groups started, so a port
       that must answer a start on the other stream opens one ck_core cycle
       after that start is accepted. Releases before 1.7 close each stream
       at its own boundary.
   * - Overflow event in the same ck_fab cycle as a write of 1 to its OVF or
       LIST_OVF bit
     - The bit stays set: the event wins over the clear.
   * - Result backpressure
     - Each tile holds two result slots. Passes continue while a slot is free
       and then wait. No result is lost or reordered.
   * - A list of more than 256 nodes
     - Nodes after the 256th are dropped; the list replays with 256 nodes,
       LIST_LEN reads 256 and STATUS.LIST_OVF is set.
   * - rst_core_n or rst_fab_n during a transfer on any stream
     - Every list, group, pass and result in the core is discarded and the
       streams close. A beat in the cycle where the reset asserts is lost. The
       host must restart both sources at a list and group boundary and set
       CTRL.ENABLE.
   * - rst_core_n alone while an overflow toggle is set
     - OVF does not change: the ck_fab side takes the new toggle level as its
       reference. An overflow whose result beat moves, or a list overflow
       whose length LIST_LEN takes, less than 3·T_fab or T_core + 3·T_fab
       before rst_core_n is asserted may be missing from OVF or
       STATUS.LIST_OVF. These are the figures of the 133 MHz engine from
       release 1.5. In the 150 MHz grade, and up to release 1.4, they are
       5·T_fab and T_core + 5·T_fab (Registers). ``res_ovf`` still carries a
       result overflow. OVF can also show an overflow whose result beat the
       reset discards before it moves, because the toggle changes one ck_core
       edge after the beat enters the result port's register.
   * - rst_fab_n alone
     - All registers return to their reset values and the core discards its
       state. No false OVF or LIST_OVF bit is raised afterwards.
   * - AHB access in the first cycle after rst_fab_n is released
     - It completes normally; STATUS.CORE_RESET may still read 1 for up to
       six ck_fab cycles.
   * - AHB access in the first cycle after rst_core_n is released
     - It completes normally; STATUS.CORE_RESET may still read 1 for up to
       six ck_fab cycles.
   * - CTRL or SCALE written while the core is in reset
     - CTRL.ENABLE stays 0 and reads back 0, and SCALE keeps the written
       value. A write whose data phase ends once the decision stands (Core
       reset indication) reaches the core after the reset, with SYNC_PENDING
       set until then. The 150 MHz grade has no decision, and there every
       write made in reset does so.
   * - A CTRL or SCALE snapshot in flight when the core is reset
     - It is dropped but acknowledged, so SYNC_PENDING clears. The core's
       copies return to 0, and the next write sends a new snapshot. From
       release 1.5 a write whose data phase ends before the decision stands
       (at E1, or at E2 when the decision is late) can be dropped the same
       way. No group can use a stale SCALE, because the CTRL write that sets
       ENABLE after the reset sends SCALE with it.
   * - A reset asserted and released with a clock stopped throughout
     - This is shorter than the minimum length, which counts edges of both
       clocks. A false OVF or LIST_OVF bit can follow, because the ck_fab side
       takes a toggle's level as its reference only on its own edges while it
       sees the core in reset.
   * - INTERACTIONS read while either domain is in reset (release 1.2)
     - During rst_fab_n the slave is held in reset and its read data are 0. While the
       core is in reset, whichever reset holds it, the copy register itself is
       cleared and held at 0, so a read returns 0 (but see the row on the
       indication's first edge, and from release 1.5 Core reset indication
       and Status snapshot through a core reset for the first edges); the
       counter itself is 0 from the reset's assertion.
   * - A read of INTERACTIONS, BUSY, BANK0, BANK1 or LIST_LEN whose data
       phase ends at the first ck_fab edge after the core's reset indication
       rises (releases 1.2 to 1.4; release 1.2 states this for all the copies)
     - The indication rises asynchronously with rst_core_n or rst_fab_n and
       clears the copy register at the next ck_fab edge. If it rises just
       before that edge, each bit of the copy may take the old value or 0, and
       that one read may return such a mix. Every later read returns 0 until
       the core leaves reset.
   * - The same read, and every read up to the copy's clear (release 1.5)
     - It returns the copy whole: as it was before the reset, or 0 (Core
       reset indication gives the outcome at each ck_fab edge). Every read
       ending 5·T_fab or more after the assertion returns 0 until the core
       leaves reset.
   * - INTERACTIONS read in the first ck_fab cycle after rst_fab_n or
       rst_core_n is released (release 1.2)
     - It completes normally and returns 0: the core is still seen in reset,
       or has come out of it with the count at 0 and no node broadcast yet.
   * - INTERACTIONS read while a pass runs (release 1.2)
     - It returns the count as it stood at one instant between
       5·T_core + 10·T_fab and T_core + 4·T_fab before the read's data phase
       ends (Status copies), so it can lie inside a pass, between two nodes'
       steps, and two reads in a row may return the same count.
   * - INTERACTIONS at the wrap (release 1.2)
     - A step that passes 2^32 - 1 leaves the count modulo 2^32 (for example
       2^32 - 2 plus 4 reads 2). Nothing else is raised.
   * - A write to INTERACTIONS, or to 0x18 or 0x1C
     - It completes with OKAY and changes nothing.
   * - A new target's first beat in the first ck_core cycle after the core's
       reset ends
     - It is accepted only once CTRL.ENABLE has been set again and has reached
       the core; ``tgt_ready`` is low until then.
