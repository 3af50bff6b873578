4a6f75dfba58bca269bce4ee1db7b2fca1e09aa49ae81e3bfd391d8e78711a17  syenite_brx.slices.rpt
