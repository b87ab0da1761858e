## Testing

The whole test runs from the repository's root with one command:

    make ci

It runs the testbench of both revisions with coverage and mutants, runs
the flow of `fulmar_mfa` through global placement, reads the SDCs of both
revisions on their netlists, and holds the placed design to the floorplan
and scan targets. Each part prints its time, and the last line counts the
parts that passed and failed. The sign-off results are kept in
`build/signoff-cfg/`, and items that are not met yet are listed in
`signoff/pending`.
