# Violations in a router report, one entry each; the router leaves the report empty on a clean layout
proc drc_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set count [regexp -all -line {violation type:} [read $file]]
    close $file
    return $count
}
