# layout of release 1.2 (df86575), ECO 2 on release 1.1, as make rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 8fa0885b42714518e1f4b01d384d4d3b0919fa4d9b3d1018f1b3db633910109b
gds_sha256_without_dates c5d0e739cbec1dc632d46cd7fa4429341934aea895bf7f7d69ed3acdf2011098
