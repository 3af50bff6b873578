1aad4e4a4a8a6a6af73f002b73d141253261536bab3056b680b3cdd999a180ff  syenite_brx.floorplan.def
