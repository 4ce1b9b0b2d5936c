# The slice's Liberty views are written from the functional constraints without a driving cell, because
# write_timing_model would add the driver's delay to every arc of the view.
set ::timing_views 1
source [file join [file dirname [info script]] func.sdc]
