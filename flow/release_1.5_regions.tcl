# release 1.5 without decap, whose virus power per region places the decap of release 1.5
source flow/release_1.5.tcl
set decap_insertion 0
