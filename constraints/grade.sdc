# ============================================================================
# grade.sdc : speed grade of the constraints
# ============================================================================

# GDM_GRADE names the grade (18g or 20g), from the environment of the flow
# or from the sign-off mode's variables. It has no default, so that a layout
# of one grade is never timed at the other's period by omission.
if {[info exists ::GDM_GRADE]} {
  set grade $::GDM_GRADE
} elseif {[info exists ::env(GDM_GRADE)]} {
  set grade $::env(GDM_GRADE)
} else {
  error "grade.sdc: GDM_GRADE is not set (18g or 20g)"
}
if {$grade ni {18g 20g}} {
  error "grade.sdc: GDM_GRADE is $grade, not 18g or 20g"
}

source [file join [file dirname [info script]] grade_$grade.sdc]
