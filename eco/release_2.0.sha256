# layout of release 2.0, the 160 MHz grade, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 08a6190502e5c01526c78a8022fbed5d8ce720eba8e05b2c705fd306c33c5e72
gds_sha256_without_dates 1f1abadebe1c764ac3ba6bd7ab6f4be4f254ff4731f70b504121c0ee81ed05e2
