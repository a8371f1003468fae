# The database keeps the aim at sign-off that the flow set. Views describe the block as plain
# static timing sees it, so the aim is taken off before they are written.
set_signoff_aim -off
