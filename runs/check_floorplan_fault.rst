Floorplan check on a faulty database
====================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets. It was run on the placed
partition and then on a copy in which ``lclk`` had been moved from the north
edge to the south edge with ``place_pin``, to see it fail.

On the placed partition::

    Pin sides
      pass  135 pins on the north edge
      pass  north pins in the order of the settings
    ...
    Floorplan check: passed            (exit 0)

On the copy with the moved pin::

    Pin sides
      FAIL  1 pins off the north edge: lclk
      FAIL  north pins out of the order of the settings
    ...
    Floorplan check: 2 failures        (exit 1)

To repeat it, write the copy from a session that reads
``build/mlrx_link/place.odb``, runs
``place_pin -pin_name lclk -layer M5 -location {10.0 0.144} -pin_size {0.024 0.288} -force_to_die_boundary``
and writes ``build/mlrx_link/bad_pin.odb``, then run the check with
``DATABASE=build/mlrx_link/bad_pin.odb``.

The constraint checks were seen to fail in the same way, on copies of the
SDC in a scratch folder: a hold false path from a port that does not exist
stopped the shift check with ``port 'lnk_reset_n' not found``, and output
delays on the ``pd_*`` and ``jd_*`` ports alone stopped the capture check
with every other output listed as having no output delay.

The top's part of the check (partition row and channels, SRAM orientation
and facing channels, chains) was run on the top placed in a scratch folder
with the chain limit raised to 1,600 (see the top placement record). The
channels (9.99 um), the twelve orientations and the five 15.0 um pin
channels passed, and every chain failed, as it should::

    FAIL  chain 32: over 1500 flops
    ...
    FAIL  12016 of 12422 scan flops in the chains
    Floorplan check: 9 failures        (exit 1)
