Global route capacity on Metal3
===============================

The global route stage reserves part of each layer for detailed routing. The first runs used 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, a usual split for IHP blocks of this size, which keeps Metal2 clear for pin
access. They left overflow against the adjusted capacity, and these runs, on the two-lane design, found its cause
before detailed routing was started.

Cause
-----

After the incremental route that follows timing repair, 41 gcell edges exceeded the adjusted capacity by 44
tracks, though every one still had free tracks. The router's congestion report placed them in columns, all
horizontal:

::

    violation type: Horizontal congestion
        comment: capacity:19 usage:21 congestion:2
        bbox = (1857.6000, 244.8000) - (1864.8000, 252.0000) on Layer -

The columns at x = 1785.6, 1857.6 and 1929.6 um lie beside the lane 1 mixer slices. The slice stage had spread each
bit's registers evenly along its rows, so every row put its registers at the same x, and the slices formed four
columns of 46 to 48 flops each, 98 um apart. Their pins took the Metal3 tracks beside them. The column at 1785.6 um
also holds the TopMetal1 strap at x = 1792.6 um, whose via stacks down to the Metal1 rails take Metal3 tracks at
every row.

Fix
---

- The slice stage now shifts successive rows by a quarter of the register spacing, so that no two neighbouring rows
  put a register at the same x. Every register stays on its slice's rows.
- Metal3 keeps 0.4 of its capacity in reserve instead of 0.5. With the slices spread, the only hot column left is
  the strap column, which no placement change removes.

Results
-------

Overflow is counted against the adjusted capacity, after the first route and after the incremental route that
follows timing repair.

=============================  =======================  ===================  ==================
Run                            First route (edges)      After repair         Hot columns (um)
=============================  =======================  ===================  ==================
Metal3 0.5, slices in columns  14                       41                   1785, 1857, 1929
Metal3 0.45                    11                       25                   1785, 1857, 1929
Metal3 0.4                     4                        9                    1785, 1857, 1936
Metal3 0.45, rows shifted      16                       26                   1785
Metal3 0.4, rows shifted       2                        5                    1785
=============================  =======================  ===================  ==================

The last setting leaves one to five edges over the adjusted capacity by one track each, all with free tracks, and
none over the real capacity. Detailed routing of that route took 17 s and ended with no violation and no antenna
fault. Setup at global route was +0.795 ns and hold +0.047 ns, both corners loaded.

The shifted rows did not lower the count at 0.45: they cleared the slice columns, and the strap column then carried
the whole overflow. The map of the route's use (``make pictures``), wire demand over the adjusted capacity of the
busiest layer in each gcell, shows the lanes between the slot-state and Doppler memories as the busiest region.

One lane
--------

The one-lane design (``first_route``) has no lane 1 and a smaller strip. With 0.65, 0.4 and 0.15 its route left a
single vertical edge one track over the adjusted Metal2 capacity, in the butterfly slices at (252, 274) um:

::

    srcs: net:clknet_leaf_36_u_fft__00065_ net:u_fft._01161_ net:u_fft._01361_ net:u_fft.capture0\[19\] ...
    comment: capacity:5 usage:6 congestion:1
    bbox = (252.0000, 273.6000) - (259.2000, 280.8000) on Layer -

Metal2 was held back at 0.65 to keep detailed routing short, but detailed routing of this block takes about 20 s,
so that reason does not hold here. At 0.6 on Metal2 both global routes of the stage end with no overflow, detailed
routing still ends with no violation, and setup after detailed routing rose from +0.638 to +0.657 ns. The flow now
uses 0.6, 0.4, 0.15 and 0.15.

Not checked
-----------

The strap column was not moved. The TopMetal1 pitch of 75 um comes from the IR drop budget of the power grid, and a
moved strap would only move the column.
