# layout of release 2.2, the 160 MHz grade with its clock power recovered, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 300881e2d60c6e1f5b12d58654cf17bf557bc9b4d798dd84d841aa9164d5d7db
gds_sha256_without_dates 7849a067756b9abd9a1f9b0e3fe588ed66449b3ecf58266a3c8b0b853eb08d2b
