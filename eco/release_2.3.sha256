# layout of release 2.3, release 2.2 with release 1.6's head buffer and sampled reset flags, as make release rebuilds it (run release-2.3); the GDS digest leaves out the dates of writing
def_sha256 f93e17cca838854afd8f365af0849dcc6d005ff9f86a06f683788cd34164aa96
gds_sha256_without_dates 2c377888ccda3ae9eddd6a9754fb7b52533259a972387b873c0c88192c6dad0f
