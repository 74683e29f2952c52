# layout of release 1.5, release 2.2's function at 140 MHz on the smaller outline, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 d2bab4b072a5e99537152ce43f4560ba16b70230fc9c1a74f1f1c84026db8370
gds_sha256_without_dates 26e5a59bf82b94f141343ea10e7d31cbd79004e1e1ad3f870bc7df57b3ed6ecd
