Base layout
===========

Release 1.2 is the frozen design on which later changes are made by metal alone. Its masks were made from the final
database of the release run ``release_1_2`` (commit 35811df), and make builds that database again from the frozen
sources in ``rtl/``, ``constraints/`` and ``flow/``. ``release_1_2.sha256`` holds the SHA-256 of four files of that
run's build, named by their path in the build folder: the final DEF, the floorplan DEF, the slice report and the scan
stitch report. ``make base-check`` compares a build with them, and a change is built only on a base that passes.
``make base-check-fault`` moves one cell of the final DEF by a site in a copy, which must fail on that file alone.

The layout stages repeat exactly at a fixed thread count, so the check compares whole files. The thread count is
pinned by ``THREADS`` (8) in the Makefile (run record *Release 1.2.1 as a change on the rebuilt base*).
