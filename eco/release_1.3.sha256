# layout of release 1.3, as make release rebuilds it; the GDS digest leaves out the dates of writing
def_sha256 90788aac2d088e4796d4e93a8740d83bea2de420adaf3d5ae65f5f7e4b091177
gds_sha256_without_dates 9fd1da051f645b0b13c3734fcffd27476cd18581a3a16707e13dc5bda96b1027
