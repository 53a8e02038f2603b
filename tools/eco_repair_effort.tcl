# Hook of the flow-label ECO's repair stage, sourced ahead of its second setup repair: the
# router's higher effort, at which its repair sizes the ECO's new cells on to the margin
set_effort high
