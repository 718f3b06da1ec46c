===================================
fpe_top antennas at the tile inputs
===================================

Sign-off's antenna check failed on the top on one net, while the router's
own check in the flow read no violation. These runs find why the two
disagree, change the flow so that the router counts the tiles' input gates
as sign-off does, and add a check of the routed DEF by OpenROAD ahead of the
finish. The netlist, floorplan, placement and clock tree are those of the
present layout (after the hold repair of the fpe_top hold repair record).

Cause
=====

Sign-off's antenna check, which is OpenROAD's ``check_antennas`` on the
final DEF and LEFs, reported:

.. code-block:: text

   Net: _0434_
     Pin:   g_tile\[0\].u_tile/tl_data[6] (fpe_tile)
       Layer: Metal2
         Cumulative area ratio:  223.04
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net runs from the target loader's register ``tl_data_q[6]`` (y = 1,126 um)
up to the tile's pin on the tile's lower edge (Metal2, y = 1,493.10 um). Its
last 200 um, from y = 1,292.76 um to the pin, are Metal2, nearly all of it
one straight run. The diode that the flow puts beside each tile input
(``tile_antenna_319``) is joined to that run only through Metal3, with a
Via2 up from the run and another down to the diode's own Metal2 stub.
While Metal2 is etched, the tile's gate then sees the whole run without a
diode.

The router's check read 0 on the same DEF and LEFs because it reads the
tile's abstract differently. The abstract gives each input's gate area on
the layer where the tile's own wiring reaches the gate:

.. code-block:: text

   PIN tl_data[6]
     ANTENNAPARTIALMETALAREA 1.787900 LAYER Metal2 ;
     ANTENNAGATEAREA 0.180700 LAYER Metal4 ;

The router counts that gate only from Metal4 up, so on Metal2 it saw no
gate at all. OpenROAD counts the gate on every layer, and so does sign-off.
Of the tile's 254 inputs with a gate area, 201 name Metal4, 30 Metal3 and 23
Metal2. With the layer taken off the gate areas in a scratch copy of the
abstract, the router's check reported the same net as OpenROAD's did
(at 233.73 by its own reckoning).

With a gate of 0.1807 um² and the pin's own 1.79 um² of Metal2 inside the
tile, the rule's ratio of 200 leaves 34.3 um² of top-level Metal2 on the
pin's side of the first via up, about 170 um of Metal2 at its width of
0.20 um. The net had about 38.5 um². Among the 1,016 tile input pins of the
four tiles, 508 meet the top on Metal2, and on 254 of those the diode joins
only above Metal2. No other tile input came near the limit (next worst
32.7, ``g_tile[2].u_tile/nd_data[53]`` on Metal2), but every tile input
that is reached by a long run on its pin's layer can fail this way.

Fix
===

``flow/top/10_global_route.tcl`` now restates, in the top's database, the
gate area of every tile input without a layer, and reads the tile's own
cumulative ratios (``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``) back from the abstract, since the restated model
starts empty. From there on the router's repair at global route, the
detailed router's antenna pass and the router's check count each tile input
from its pin's own layer, with the pin's gate area and the rule's ratio,
so no length limit of the project's own is needed. The tile's outputs keep their
models: their drivers' diffusion is stated on a layer too, which only makes
the router stricter than sign-off there. The tile's LEF is unchanged, and
the top's abstract, written from the database with the restated gates, came
out byte for byte the same.

On the rerouted top the detailed router's antenna pass found 228 nets
(227 before) and put in 225 jumpers (224 before). The new jumper takes
``_0434_`` up to Metal3 near the tile's pin, where the diode joins it:

.. code-block:: text

   Pin:   g_tile\[0\].u_tile/tl_data[6] (fpe_tile)
     Layer: Metal2   Cumulative area ratio:    4.47   Required ratio:   200.00
     Layer: Metal3   Cumulative area ratio:   10.29   Required ratio: 40308.00

The detailed route and the hold repair stages now stop on any violation of
the router's antenna check, where they only printed the count before. The
finish adds fill alone and leaves the wires as they are.

A new step, ``flow/top/11c_antenna_check.tcl``, has OpenROAD read the
repaired top's DEF (written by ``11b_hold_eco`` beside its database) with
the platform's LEFs, the SRAM's and the tile's, and run ``check_antennas``.
It stands in for the router's check, which was seen to miss this net, and
the finish waits for it. It stops on any violating net, and on a DEF that
holds no routed net. It was seen to fail on the layout before the fix
(``antenna check: 1 violating nets of 12384 routed``, exit code 1, with
``_0434_`` in its report) and on the placed top's DEF (``the DEF holds no
routed net``). On the present layout it reads
``antenna check: 0 violating nets of 12384 routed``.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off antenna
     - fail, ``_0434_`` at 223.04 of 200
     - pass, 1 of 1
   * - OpenROAD's check on the final DEF, violating nets
     - 1
     - 0
   * - router's check at the finish, violations
     - 0
     - 0
   * - worst tile input, OpenROAD's ratio against its limit
     - 223.04 of 200 (``tl_data[6]``, Metal2)
     - 37.56 of 200 (``nd_data[53]``, Metal3)
   * - jumpers of the detailed router's antenna pass
     - 224
     - 225
   * - antenna diodes in the layout
     - 1,313
     - 1,313
   * - Metal2 wire and vias after the detailed route
     - 282,484 um, 108,674
     - 282,483 um, 108,676
   * - sign-off routing
     - 6 of 6
     - 6 of 6
   * - sign-off setup, slow corner (ns)
     - +0.5028
     - +0.5028
   * - sign-off hold, fast corner (ns)
     - +0.1062
     - +0.1062
   * - sign-off electrical
     - 28 of 28
     - 28 of 28
   * - sign-off DRC, violations
     - not run (0 before the hold repair)
     - 0 (3 of 3 items)

The before column is the fpe_top hold repair record's layout, whose
sign-off figures come from that record. The after column comes from partial
sign-off runs on the new layout: antenna and routing, then slack and
electrical, then antenna, routing, slack, electrical and DRC together, all
of which passed. The last one read:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=2.2208e+06 period_ns=7.5 setup_slack_ns=0.50282 hold_slack_ns=0.1062

The netlist keeps every cell; only the names of the detailed router's five
diodes moved between nets. The DRC run took 55 minutes on a loaded machine.

Not run or open
===============

* The whole sign-off was not run on this layout.
* The detailed router cures antennas up to the limit itself, so the top's
  own nets keep little margin: by OpenROAD's check 54 pins lie between 90%
  and 100% of their limit (55 before), the worst ``rebuffer6959/A`` on
  Metal4 at 199.30 of 200. They pass, and a small difference between the
  two checks would stop the flow at ``11c_antenna_check``, not at sign-off.
* The restated gates are pessimistic where the tile's wiring truly reaches
  the gate only on a higher layer. Sign-off reads them so, and the flow now
  follows sign-off.
* A stricter variant of the kit's antenna deck, which counts a diode only
  where a lower metal joins it, was not run on the new GDS.
* The tile's own layout is unchanged and was not rerun.
