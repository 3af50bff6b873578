2389f740fc32922a4b9d541b360e4c79db632ebb0cb1c44bfbba7cf9129fd16a  results/final.def
1aad4e4a4a8a6a6af73f002b73d141253261536bab3056b680b3cdd999a180ff  results/1_floorplan.def
4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17  reports/4_slices.rpt
9bd6f2fa9c17124c32abefe9830b879e646bb89f79c1b58b4a39d30362e32a91  reports/6_scan_stitch.rpt
