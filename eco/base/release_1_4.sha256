fc6955562560b32fc06b06a3c5b77d4fb50596514e0b73d7036403aceb3cb4e2  results/final.def
3c1d14d5294dca93933d0175220dc5551903ed366903a2021e1d1060b2812188  results/1_floorplan.def
4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17  reports/4_slices.rpt
59e280c44f42fdef6cc731779f7a209d59087f56a9632d67ffa8ab388ff3e4c6  reports/6_scan_stitch.rpt
