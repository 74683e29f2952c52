# layout of release 1.1 (5ad1a11), ECO 1 on release 1.0, as make rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 5652442ea4613d01f06509ef2236f179a9cca7b80d8a0a1abcf88403c16af398
gds_sha256_without_dates 04fa733b32abfa3683792384d7a2e00c8d64d0eab3f0cc46ff9e34ecff1e479b
