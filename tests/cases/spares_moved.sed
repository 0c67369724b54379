/^COMPONENTS /,/^END COMPONENTS/s/^\(    - spare_3_[a-z0-9]* .* FIXED ( \)[0-9-]* [0-9-]*\( ) \)/\1600000 1000000\2/
