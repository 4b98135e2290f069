# Names for the SPEF reader
# The tree stage named its delay buffers after tree buffers whose names hold an escaped slash, and mapped
# the slash to an underscore, which left a backslash before it. OpenSTA's SPEF reader stops on "\_", so
# the backslash is dropped from those instance and net names.
proc clean_names {block} {
    set renamed 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\_" $name] < 0} continue
        set clean [string map [list "\\_" "_"] $name]
        if {[$block findInst $clean] ne "NULL" || [$block findNet $clean] ne "NULL"} {
            error "clean_names: cannot rename $name, $clean is taken"
        }
        $object rename $clean
        incr renamed
    }
    return $renamed
}
