2f434ba9650d4658b426053a7f6397cd45f272bffa1f6cf7c67f4cd3a0ec1d8d  results/final.def
9acc9fdd1cc0a0f7ef755617c04d62f1f126f5146dacf66baf189daccf7184f9  results/1_floorplan.def
4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17  reports/4_slices.rpt
035d479c96a92a7813123301f5f5d11f73332668b7f23946f6557cd86a31f171  reports/6_scan_stitch.rpt
