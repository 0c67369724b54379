foreach lib $::env(LIBS) { read_liberty $lib }
