# layout of release 1.4, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 c2fe67aa673b3fad37a825cd314d3c35972939a8d1202679b17f22190583fedb
gds_sha256_without_dates 427ba2e953f7d6b7ccc1ab700cb80e2a36db951b4cf5e7a1402f7d5b0d6650f3
