# Grade settings for the constraints
# GRADE_SETTINGS names the settings file of the level and its speed grade
# (constraints/grades/LEVEL_GRADE.mk), which the flow reads too. Each of its lines
# is a comment or NAME = VALUE; the values land in the array ::grade. A
# missing file, a line of another form or a missing name stops the read.
if {![info exists ::env(GRADE_SETTINGS)]} {
  error "grade: GRADE_SETTINGS names no settings file"
}
set grade_file [open $::env(GRADE_SETTINGS)]
set grade_lines [split [read $grade_file] \n]
close $grade_file
array unset ::grade
foreach grade_line $grade_lines {
  if {[regexp {^\s*(#.*)?$} $grade_line]} {
    continue
  }
  if {![regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*:?=\s*(.*?)\s*$} $grade_line -> grade_name grade_value]} {
    error "grade: a line of $::env(GRADE_SETTINGS) is not NAME = VALUE: $grade_line"
  }
  set ::grade($grade_name) $grade_value
}

# A setting's value, or an error if the file has none
proc grade {name} {
  if {![info exists ::grade($name)]} {
    error "grade: $::env(GRADE_SETTINGS) sets no $name"
  }
  return $::grade($name)
}
