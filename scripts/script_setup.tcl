# Messages and settings of the project's Tcl checks

# The caller sets script_label before it sources this file, and each message carries that label.
proc fail {message} {
  puts "$::script_label: FAIL: $message"
  exit 1
}

# Read an environment setting, which must be set unless a default is given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}
