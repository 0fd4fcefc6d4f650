# Routed paths of a net

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the straight segments of a net's wire
# Returns the segments as {x0 y0 x1 y1 layer} and the dict of every wire point.
set wire_decoder [odb::dbWireDecoder]
proc wire_segments {net} {
    set wire [$net getWire]
    set segments {}
    set points [dict create]
    if {$wire eq "NULL"} {
        return [list {} {}]
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set last {}
    set last_layer {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode in {0 1 2}} {
            set last {}
        } elseif {$opcode in {4 5}} {
            set layer [[$decoder getLayer] getName]
            set point [lrange [$decoder getPoint] 0 1]
            dict set points $point 1
            if {$last ne "" && $last ne $point && $layer eq $last_layer} {
                lappend segments [list {*}$last {*}$point $layer]
            }
            set last $point
            set last_layer $layer
        }
    }
    return [list $segments $points]
}

# Build the routed graph of a net
# Nodes are wire points in x and y. Each path of the wire joins its points in
# order, and a point that falls inside another segment splits it, so that a
# branch starting mid-segment stays connected.
proc segment_graph {segments points} {
    set graph [dict create]
    foreach point [dict keys $points] {
        dict set graph $point {}
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set inside [list [list $x0 $y0] [list $x1 $y1]]
        foreach point [dict keys $points] {
            lassign $point x y
            if {($x == $x0 && $x == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1))
                    || ($y == $y0 && $y == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend inside $point
            }
        }
        set inside [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $inside]]]
        for {set i 1} {$i < [llength $inside]} {incr i} {
            lassign [lindex $inside [expr {$i - 1}]] ax ay
            lassign [lindex $inside $i] bx by
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            dict lappend graph [list $ax $ay] [list [list $bx $by] $length]
            dict lappend graph [list $bx $by] [list [list $ax $ay] $length]
        }
    }
    return $graph
}

# Node of the graph nearest to a pin
proc nearest_node {graph box} {
    set best {}
    set best_distance 1e18
    foreach node [dict keys $graph] {
        lassign $node x y
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$dx + $dy < $best_distance} {
            set best $node
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Distances along the wire from one node to every other
proc wire_distances {graph start} {
    set distance [dict create $start 0]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set here [dict get $distance $node]
        foreach edge [dict get $graph $node] {
            lassign $edge next length
            set reach [expr {$here + $length}]
            if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
                dict set distance $next $reach
                lappend queue $next
            }
        }
    }
    return $distance
}

# Point at a given distance along the wire from the start to a node
# Walks back from the node along the shortest path and interpolates on the
# segment that holds the distance.
proc point_along {graph distances node reach} {
    set here $node
    if {[dict get $distances $here] <= $reach} {
        return $here
    }
    foreach previous [lrange [path_nodes $graph $distances $node] 1 end] {
        set here_distance [dict get $distances $here]
        set previous_distance [dict get $distances $previous]
        if {$previous_distance <= $reach} {
            lassign $previous px py
            lassign $here hx hy
            set fraction [expr {double($reach - $previous_distance) / ($here_distance - $previous_distance)}]
            return [list [expr {round($px + ($hx - $px) * $fraction)}] [expr {round($py + ($hy - $py) * $fraction)}]]
        }
        set here $previous
    }
    return $here
}

# Nodes of the shortest path along the wire from the start to a node
proc path_nodes {graph distances node} {
    set nodes [list $node]
    set here $node
    while {[dict get $distances $here] > 0} {
        set here_distance [dict get $distances $here]
        foreach edge [dict get $graph $here] {
            lassign $edge previous length
            if {[dict exists $distances $previous]
                    && [dict get $distances $previous] + $length == $here_distance} {
                break
            }
        }
        set here $previous
        lappend nodes $here
    }
    return $nodes
}
