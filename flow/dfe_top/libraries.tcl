# the kit ships two views of the fast RVT simple cells, whose cells clash when both are read;
# the first of each library is taken
proc corner_libraries {kit} {
    set found {}
    foreach lib [lsort [liberty_files $kit]] {
        regsub {_nldm_.*$} [file tail $lib] {} name
        if {![dict exists $found $name]} { dict set found $name $lib }
    }
    return [dict values $found]
}
