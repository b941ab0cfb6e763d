# Breaks the hand-off timing check: the fast scene reads the slice's slow view
set libs [lmap lib $libs { string map {corr_slice_fast.lib corr_slice_slow.lib} $lib }]
