# ==============================================================================
# settings.tcl: settings of a derivative for every stage
# ==============================================================================

# A derivative's settings file fills this dictionary. Each stage takes a
# value from it where one is given, and the release's value otherwise.
set settings {}
if {[info exists ::env(FLOW_SETTINGS_FILE)] && $::env(FLOW_SETTINGS_FILE) ne ""} {
    source $::env(FLOW_SETTINGS_FILE)
}

proc setting {name default} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return $default
}
