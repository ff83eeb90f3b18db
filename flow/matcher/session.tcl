# ============================================================================
# session.tcl  Platform setup with strict constraint reading
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# An SDC object that matches nothing is an error in this flow, and so is an
# exception left with no object (STA-0437), which OpenSTA drops. OpenSTA only
# warns about both, so its warning procedure is wrapped once per session.
if {[info commands ::sta::sta_warn_lenient] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || $id == 437} {
      ::sta::sta_error $id "$message (unmatched constraint object)"
    }
    ::sta::sta_warn_lenient $id $message
  }
}

# Spare cells are dont_touch and get their supplies when they are created, so
# global connection skipping them (ODB-0383) is expected at every stage.
suppress_message ODB 383
