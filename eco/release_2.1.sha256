# layout of release 2.1, the 160 MHz grade on release 1.4's function, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 9b830990d34a7b6036a708933bf99daffd7323e9e1388b086341e3080e1f2c92
gds_sha256_without_dates 0c81f681d2122229def7b8f19bd6c61e773ba6a0030909c0d0525a687d5d755a
