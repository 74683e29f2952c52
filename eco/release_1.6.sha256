# layout of release 1.6, release 1.5 with a head buffer of HEAD_DEPTH + 4 and the sampled reset flags, as make release rebuilds it (run release-1.6); the GDS digest leaves out the dates of writing
def_sha256 9f58b3489073d88c861e4a11c3427d18f4a408a06379dd090abf0864187ca394
gds_sha256_without_dates bf14d8f38f9f3ee0bc2da8d4c63c12a3993d2fcfe400cb83259f943cf14adf38
