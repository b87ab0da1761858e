## Testing

The whole test runs from the repository's root with one command:

    make ci

It checks the sources and the testbench of both revisions against their
sign-off configurations, runs the flow of `fulmar_mfa` through global
placement, reads the SDCs of both revisions on their netlists, and holds
the placed design to the floorplan and scan targets. Each part prints its
time, and the last line counts the parts that passed and failed. Results
are kept in `build/signoff-cfg/`.
