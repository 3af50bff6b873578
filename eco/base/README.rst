Base layout
===========

A change by metal alone is made on the final database of a release, and make builds that database again from the
frozen sources in ``rtl/``, ``constraints/`` and ``flow/``. The base of such changes is release 1.5, laid out from the
sources of its release commit together with Syenite-BRX-16 1.2. ``release_1_5.sha256`` holds the SHA-256 of four files
of an 8-slot build at 8 threads, named by their path in the build folder: the final DEF, the floorplan DEF, the slice
report and the scan stitch report. It is written with ``sha256sum`` in that build folder. The record was taken from a
clean build of commit e8be07e, whose layout sources are those of the release commit, before the release run.
``make base-check`` compares a build with them, and a change is built only on a base that passes. ``make
base-check-fault`` moves one cell of the final DEF by a site in a copy, which must fail on that file alone.

The layout stages repeat exactly at a fixed thread count, so the check compares whole files. The thread count is
pinned by ``THREADS`` (8) in the Makefile, and ``make signoff`` builds the 8-slot block at 8 threads.

Release 1.4 is built from commit 13c5f69, which holds its checksums (``release_1_4.sha256``), and a build of it on
this machine at 8 threads matched all four files again while release 1.5 was prepared. Release 1.3 is built from
commit 06b4866, and commit d023bbe holds its checksums (``release_1_3.sha256``) with the
same layout sources. Releases 1.2 and 1.2.1 are built from commit 745dd61, which holds release 1.2's checksums and the
change ``overflow_count`` that made release 1.2.1.
