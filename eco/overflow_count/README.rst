Dropped detections of unlisted candidates
=========================================

Release 1.2.1 counts a candidate that finds the list of sixteen full as a dropped detection, and is made by metal
alone on release 1.2's layout. The frozen sources stay those of release 1.2, and this folder holds the change.

================  ==================================================================================================
File              Content
================  ==================================================================================================
``rtl.patch``     the two lines of ``brx_cluster`` that step the dropped-detections counter on an unlisted candidate
``tests.patch``   the reference model, the case generator, the testbench, the allocator's unit bench, the model's
                  tests and the notes of the bench and the cases
``change.mk``     the cases that the copy's generator writes again (``bins`` and ``rate400``) and the unit benches
                  that read the changed module
``layout.tcl``    the layout patch: the spares that it takes and the connections that it makes
================  ==================================================================================================

``make eco-TARGET`` builds and checks the base, then makes ``TARGET`` for the change in ``build/overflow_count``. The
patches are applied to a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json`` in
``build/overflow_count/source``, whose generator then writes the two changed cases again, so the cases are not carried
in the patch. The copy's ``design.json`` and bench name the copy by its path from the repository root, since the
benches run from there. The copy is synthesized for the equivalence check, and the layout patch runs on the rebuilt
base. The change is signed with ``signoff/overflow_count.toml``.
