# Synthesis with inner stages

# Add the stages folder to every synthesize call of the script in argv
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source [lindex $argv 0]
