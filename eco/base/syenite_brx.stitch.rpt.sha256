9bd6f2fa9c17124c32abefe9830b879e646bb89f79c1b58b4a39d30362e32a91  syenite_brx.stitch.rpt
