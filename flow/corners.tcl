# The memories have one typical view, which serves both corners under the derates of the SDC.
define_corners slow fast
foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
