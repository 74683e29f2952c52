# layout of release 1.0 (a5565e8) as make rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 46b31148643037afb4d3d97a6b7c6fd0498e57d4217872312816d930de72e500
gds_sha256_without_dates 4fe6dd9863e2ad921a22bf7d9b4fb810f40b8ebf114825290b686b77514a731c
