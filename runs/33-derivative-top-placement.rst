Derivative top: floorplan and placement on early slice views
============================================================

``make report LEVEL=qm_top_p2048`` on the derivative's outline, while its
slice was still in its routed hold stage (run 32). The slice's abstract and
slow timing view were written early, from the slice after its tree
(``EARLY_VIEWS=build/qm_slice_p2048/views CORNER=SS LEVEL=qm_slice_p2048
... flow/scripts/views.tcl``), so the slice's insides are timed on
estimated parasitics. The final views replace them, and the top is built
again on those. Timing is at SS with the SDC's derates and uncertainty, on
placement parasitics with ideal clocks.

Floorplan
---------

The eight slices stand at the 65.664 um pitch with 9.29 um channels, from
x = 20.736 um (slice 0) to 536.76 um (slice 7), between y = 17.28 and
242.46 um::

  [INFO MPL-0035] Macro u_slice0 placed. Bounding box (20.736um, 17.280um), (77.112um, 242.460um). Orientation R0
  [INFO MPL-0035] Macro u_slice7 placed. Bounding box (480.384um, 17.280um), (536.760um, 242.460um). Orientation R0

Detailed placement
------------------

The first two attempts stopped in the legalizer::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0034] Detailed placement failed on the following 7 instances:
  [INFO DPL-0035]  wire5852
  ...
  [ERROR DPL-0036] Detailed placement failed.

The seven cells are repeaters of the long-wire repair (``long_wires.tcl``)
on slice 7's enqueue notice outputs, which leave the slice's north edge and
run to the egress registers in the south strip. The repair cuts every net
into runs of at most 150 um, and these nets cross the 225 um slice, so it
put repeaters at x = 521 to 528 um and y = 115 to 201 um, inside slice 7 and
more than 27 um from any row. The repeaters of the placement repair on the
same nets stood inside the slice too, but within reach of the north and
south strips. We let the top's legalizer move cells up to 100 um
(``detail_place_max_displacement``), which brings them to the channel beside
slice 7. A limit of 60 um across and 30 um down was not enough.

Result
------

::

  worst setup slack: -5.0 ps
  worst hold slack: 26.4 ps
  tns setup: -71.9 ps
  cells: 18544
  Vt R     616    3.3%
  Vt L   17922   96.6%
  Vt SL      6    0.0%

Global placement read -262.6 ps, and the placement repair brought it to
+3.7 ps before the legalizer moved the seven repeaters. The worst path
starts at ``scan_en``, which the flow's own SDC leaves free so that shift
paths get repaired, and ends at an egress port register of link 7.

============ ====================== ======== ========= ========= =========
run          die (um)               cells    WNS (ps)  TNS (ps)  hold (ps)
============ ====================== ======== ========= ========= =========
05b (1.0)    512.78 x 252.18        18,041   +8.0      0         +29.7
33           540.432 x 266.22       18,544   -5.0      -71.9     +26.4
============ ====================== ======== ========= ========= =========

Not done here: the top's clock trunk, routing, the bump feed points for
sign-off (``grid_drop.tcl`` writes them from the placed top), and any
sign-off run.

.. image:: qm_top_p2048_placed.png
