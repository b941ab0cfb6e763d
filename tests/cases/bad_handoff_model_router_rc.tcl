# Breaks the subsystem's model: it is written from the router's own extraction
extract_corners [file rootname $model]_router.spef
