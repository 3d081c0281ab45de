#!/bin/sh
# ==============================================================
# build_path_guard.sh
# Refuses a build folder outside the project
# ==============================================================
# Sign-off plants its faults in a copy of the project and its build/
# link. An absolute path, or one through .., still names the real
# folder from inside that copy, so the fault would be planted there.

case "/$1/" in
    //* | */../*)
        echo "build folder '$1' is absolute or leaves the project, so sign-off's faults would be planted in that folder itself and not in their copy. Link the folder as build/ and pass build (BUILD=build, -D build=build)" >&2
        exit 1
        ;;
esac
