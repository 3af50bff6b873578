80b11b4cf19e0de9483e3cd30cd12f225ac51df3f5c20e20919ade36873aecdb  results/final.def
9ef78a448a61a6b9fc4513f636abc1056ac4a2ff0f49bdd4c896a0b83430b36a  results/1_floorplan.def
4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17  reports/4_slices.rpt
4441f512c9b74e1a0a34c7b4b11943b6c7aa7124447fffdaed3875edc0b7cad7  reports/6_scan_stitch.rpt
