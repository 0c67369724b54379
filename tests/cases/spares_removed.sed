/^COMPONENTS /,/^END COMPONENTS/{
/^    - spare_3_[a-z0-9]* /d
}
