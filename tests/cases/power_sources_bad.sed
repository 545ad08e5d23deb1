# ------------------------------------------------------------------------------
# power_sources_bad.sed : layout whose lowest VSS strap stops short
# ------------------------------------------------------------------------------

# The strap then ends 718 um inside the east core edge, where no chip strap
# can reach it.
s/( 10120 24480 ) ( 2718140 24480 )/( 10120 24480 ) ( 2000000 24480 )/
