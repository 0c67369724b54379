/^COMPONENTS /,/^END COMPONENTS/{
/^    - spare_[0-9]*_portflop /d
}
