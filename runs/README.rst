Runs
====

Every run that decided something has a record beside this file. Timing is at the slow corner (1.08 V, 125 C) with
the functional clocks, ideal clock trees and the placement's wire estimate. Hold before the clock tree is not repaired
and is shown only for reference.

==========================  ==================  ========  =======  ==========  ========  =====  ==============
Run                         Stage reached       WNS (ns)  TNS      Hold (ns)   Overflow  DRC    Area (um2)
==========================  ==================  ========  =======  ==========  ========  =====  ==============
`first_placement`_          placement repair    +0.109    0.000    -0.491      0.0996    --     1,185,441
`lanes`_ (one lane)         placement repair    +0.907    0.000    -0.657      --        --     --
`one_lane_placement`_       placement repair    +0.949    0.000    -0.663      --        --     1,014,791
==========================  ==================  ========  =======  ==========  ========  =====  ==============

Overflow is the global placer's final density overflow. DRC is counted once the design is routed. Area is the cell
and macro area after placement repair. The run first_placement is of the two-lane design, and the others of the
one-lane design.

.. _first_placement: first_placement.rst
.. _lanes: lanes.rst
.. _one_lane_placement: one_lane_placement.rst
.. _mutants: mutants.rst
