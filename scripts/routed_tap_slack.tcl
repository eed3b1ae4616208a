# Slack through the tapped nets of a routed level

source [file dirname [file normalize [info script]]]/routed_session.tcl
source [file dirname [file normalize [info script]]]/tap_slack.tcl
