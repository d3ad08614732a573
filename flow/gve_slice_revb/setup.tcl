# gve_slice revision B settings

# Take the slice's own settings
# Revision B is the same block, built under its own name so that its files stay apart from revision A's.
source flow/gve_slice/setup.tcl
