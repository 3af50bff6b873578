# The top holds syenite_brx alone, with the same ports and clocks, and the shared constraints find their inner pins
# and cells by hierarchical query, so they serve both levels unchanged.
source [file join [file dirname [info script]] syenite_brx.sdc]
