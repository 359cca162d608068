<!-- ======================================================================= -->
<!-- README.md   Metal change of release 1.2, kept for reference          -->
<!-- ======================================================================= -->

# Metal change of release 1.2

Release 1.2 made the subarray's saturation symmetric in the tile's metal
and via layers alone, on 30 spare cells of release 1.1. The files here are
the patch, the flow scripts, the mask comparison and the sign-off
configurations of that change, as they stand at commit `714f310`, under
their paths of that commit (`saturation.patch` and `start.sha256` were in
`eco/`).

Releases 1.3 and 1.4 are built by the full flow from the RTL, so no build,
check or CI run of this repository reads these files. They run at commit
`714f310`, where the Makefile's targets `eco-src`, `eco-signoff` and
`eco-handoff` and `scripts/signoff.sh` drive them from a clean clone
(`runs/2026-12-25-release-1.2-signed.rst`).
