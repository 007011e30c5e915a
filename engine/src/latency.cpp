#include <algorithm>
#include <cmath>
#include <limits>
#include <queue>
#include <set>

#include "dome/build.h"
#include "dome/error.h"

namespace dome {

namespace {

const double kLn9 = std::log(9.0);
// ps by which a branch may reach its load later than the target before the
// join is refused, because the merge above could only slow the other side
const double kLateTolerance = 5.0;
// um of wire that one ps of padding at the first corner is worth: a stage
// gives about 19 ps per fF of its pins, and reserved track about 0.09 fF per um
const double kPaddingWeight = 0.6;

}  // namespace

// Delay per um, at the first corner, of the line of repeaters that the
// buffering would draw: for each buffer the longest spacing that keeps the
// planned slew, and of those the one with the least capacitance per um.
double Builder::cheapLineDelay() const {
    const Layer& layer = problem_.layer(graph_.verticalLayer);
    const double access = 2 * engine_.accessC();
    double bestCost = std::numeric_limits<double>::infinity(), result = delayPerUm_;
    for (auto& buffer : problem_.buffers) {
        const LibCell* cell = engine_.models.cells[0].at(buffer.name);
        const TimingArc* arc = combinationalArc(*cell, buffer.input, buffer.output);
        double input = cell->pin(buffer.input)->riseCap();
        for (double spacing = 10; spacing <= 400; spacing += 5) {
            double load = layer.capacitance * spacing + input + access;
            double elmore = layer.resistance * spacing * (0.5 * layer.capacitance * spacing + input);
            double slew = 30, delay = 0;
            for (int pass = 0; pass < 4; ++pass) {
                double driven = arc->riseTransition.lookup(slew, load);
                delay = arc->cellRise.lookup(slew, load) + elmore;
                slew = std::sqrt(driven * driven + std::pow(kLn9 * elmore, 2));
            }
            if (slew > engine_.slewTarget) break;
            double cost = load / spacing;
            if (cost < bestCost) {
                bestCost = cost;
                result = delay / spacing;
            }
        }
    }
    return result;
}

// The latency-first tree of one net. Each kind of load gets a tree of its
// own, and the kinds then join the driver's tree as single loads. In either
// tree the load with the most latency behind its fastest route sets the
// target and that route is laid first. The other loads join one by one, the
// cheapest first, where their wire and the padding they still need cost
// least, and a load that arrives early gets a run of stage sites next to its
// join.
void Builder::growFromDriver(int netIndex, int driverNode, const std::vector<int>& repeaterChain,
                             std::vector<Lead>& leads, std::vector<int>& parent, std::vector<int>& subtreeOf,
                             std::ostream& log) {
    // A kind's tree can still wall the driver in, and then every load joins
    // on its own.
    std::vector<Lead> leadsBefore = leads;
    std::vector<int> parentBefore = parent, subtreeBefore = subtreeOf, ownerBefore = owner;
    int forcedBefore = forcedBuffer_;
    try {
        growTree(netIndex, driverNode, repeaterChain, leads, parent, subtreeOf, log, true);
        return;
    } catch (const NoSolution& error) {
        log << error.what() << ", so every load of the net joins on its own\n";
    }
    leads = leadsBefore;
    parent = parentBefore;
    subtreeOf = subtreeBefore;
    owner = ownerBefore;
    forcedBuffer_ = forcedBefore;
    growTree(netIndex, driverNode, repeaterChain, leads, parent, subtreeOf, log, false);
}

void Builder::growTree(int netIndex, int driverNode, const std::vector<int>& repeaterChain, std::vector<Lead>& leads,
                       std::vector<int>& parent, std::vector<int>& subtreeOf, std::ostream& log, bool grouped) {
    const std::string& netName = problem_.nets[netIndex].name;
    const size_t count = graph_.nodes.size();
    const double perUm = lineDelay_ > 0 ? lineDelay_ : cheapLineDelay();
    const double stage = stageDelay_[0];
    auto length = [&](const std::vector<int>& path) {
        double total = 0;
        for (size_t i = 1; i < path.size(); ++i) total += graph_.distanceAlong(path[i - 1], path[i]);
        return total;
    };

    // Nodes of the net's tree and leads are closed to the searches, except
    // those named as ends.
    auto withOwnBlocked = [&](const std::set<int>& open, const auto& search) {
        std::vector<int> blocked;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && owner[n] < 0 && !open.count(static_cast<int>(n))) {
                owner[n] = netIndex;
                blocked.push_back(static_cast<int>(n));
            }
        auto result = search();
        for (int n : blocked) owner[n] = -1;
        return result;
    };

    // Nodes of one load's lead, and the lead hung again from one of them
    auto leadNodes = [&](int index) {
        std::set<int> nodes;
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] == index && passable(static_cast<int>(n))) nodes.insert(static_cast<int>(n));
        return nodes;
    };
    auto rehang = [&](Lead& lead, int node) {
        std::vector<int> up;
        for (int at = node; at >= 0; at = parent[at]) up.push_back(at);
        for (size_t i = up.size() - 1; i > 0; --i) parent[up[i]] = up[i - 1];
        parent[node] = -1;
        lead.root = node;
    };

    // Track around the pins of other nets stays free, so that no pin that a
    // later net must reach is walled in by this one.
    std::vector<int> guarded;
    {
        std::set<int> own = {driverNode};
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0) own.insert(static_cast<int>(n));
        for (size_t p = 0; p < count; ++p) {
            if (graph_.nodes[p].pinTerminal < 0 || own.count(static_cast<int>(p)) || owner[p] >= 0) continue;
            const Node& pin = graph_.nodes[p];
            for (size_t n = 0; n < count; ++n) {
                const Node& node = graph_.nodes[n];
                if (owner[n] >= 0 || own.count(static_cast<int>(n))) continue;
                if (std::fabs(node.x - pin.x) + std::fabs(node.y - pin.y) >= kPinClearance) continue;
                owner[n] = netIndex;
                guarded.push_back(static_cast<int>(n));
            }
        }
    }
    struct Release {
        std::vector<int>& nodes;
        std::vector<int>& owner;
        ~Release() {
            for (int n : nodes) owner[n] = -1;
        }
    } release{guarded, owner};

    // Driver side: a mux output's repeater run is laid already
    int driverStart = driverNode;
    double driverArrival = 0;
    if (!repeaterChain.empty()) {
        for (size_t i = 1; i < repeaterChain.size(); ++i) parent[repeaterChain[i]] = repeaterChain[i - 1];
        for (int n : repeaterChain) subtreeOf[n] = static_cast<int>(leads.size());
        driverStart = repeaterChain.back();
        driverArrival = perUm * length(repeaterChain);
        forcedBuffer_ = repeaterChain[repeaterChain.size() - 2];
    }

    // Shortest free routes from `from` to every node marked in `ends`,
    // which are reached but never passed through
    std::vector<double> distance(count), plain(count);
    std::vector<int> previous2(count);
    auto searchEnds = [&](const std::set<int>& from, const std::vector<char>& ends) {
        std::fill(distance.begin(), distance.end(), std::numeric_limits<double>::infinity());
        std::fill(previous2.begin(), previous2.end(), -1);
        using Entry = std::pair<double, int>;
        std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
        for (int n : from) {
            distance[n] = 0;
            plain[n] = 0;
            heap.push({0, n});
        }
        while (!heap.empty()) {
            auto [d, node] = heap.top();
            heap.pop();
            if (d > distance[node]) continue;
            if (!from.count(node) && (ends[node] || !passable(node))) continue;
            for (const Edge& edge : graph_.adjacency[node]) {
                int next = edge.to;
                if (owner[next] >= 0 && !ends[next]) continue;
                double weight = inChannel(node) && inChannel(next) ? 1.0 : kOverMacroWeight;
                double step = edge.length * weight + (edge.via ? 0.5 : 0);
                if (d + step < distance[next]) {
                    distance[next] = d + step;
                    plain[next] = plain[node] + edge.length;
                    previous2[next] = node;
                    heap.push({distance[next], next});
                }
            }
        }
    };

    // One tree from `start` over `leads`, whose nodes carry the labels
    // `ids`. The latest load's fastest route is laid first, with a port's
    // repeater on its first straight drop and no other load joining above
    // it. Returns the target at the first corner.
    auto grow = [&](int start, double startArrival, std::vector<Lead>& leads, const std::vector<int>& ids,
                    bool port) {
        std::vector<double> arrival(count, 0.0);
        std::vector<char> joinable(count, 0);
        arrival[start] = startArrival;

        // Fastest route from the start to every load
        std::vector<char> target(count, 0), none(count, 0);
        std::set<int> open = {start};
        for (auto& lead : leads) {
            target[lead.root] = 1;
            open.insert(lead.root);
        }
        std::vector<int> previous = withOwnBlocked(open, [&] { return searchFrom(start, none, target); });
        std::vector<std::vector<int>> fastest(leads.size());
        int latest = -1;
        double goal = 0;
        for (size_t i = 0; i < leads.size(); ++i) {
            Lead& lead = leads[i];
            if (lead.root != start && previous[lead.root] < 0) {
                // The lead's upper end is walled in: it is hung again from
                // whichever of its nodes the driver reaches.
                std::set<int> nodes = leadNodes(ids[i]);
                nodes.insert(start);
                std::vector<int> ends(nodes.begin(), nodes.end());
                ends.erase(std::find(ends.begin(), ends.end(), start));
                fastest[i] = withOwnBlocked(nodes, [&] { return route({start}, ends, netIndex); });
                if (fastest[i].size() < 2)
                    throw NoSolution("net " + netName + ": no free reserved-track path from driver " +
                                     problem_.nets[netIndex].driver + " to " + lead.name);
                rehang(lead, fastest[i].back());
            } else {
                for (int at = lead.root; at >= 0; at = at == start ? -1 : previous[at]) fastest[i].push_back(at);
                std::reverse(fastest[i].begin(), fastest[i].end());
            }
            double total = arrival[start] + perUm * (length(fastest[i]) + lead.length) + lead.delay;
            bool better = latest < 0 || (lead.balanced && !leads[latest].balanced) ||
                          (lead.balanced == leads[latest].balanced && total > goal);
            if (better) {
                latest = static_cast<int>(i);
                goal = total;
            }
        }
        log << "net " << netName << ": latest load " << leads[latest].name << ", " << leads[latest].delay
            << " ps behind it, target " << goal << " ps at the first corner, " << perUm << " ps per um\n";

    // The latest load's route
        std::vector<int> spine = fastest[latest];
        latestLoad_ = leads[latest].farthest >= 0 ? leads[latest].farthest : leads[latest].root;
        double along = 0;
        for (size_t i = 0; i < spine.size(); ++i) {
            if (i > 0) {
                along += graph_.distanceAlong(spine[i - 1], spine[i]);
                parent[spine[i]] = spine[i - 1];
            }
            subtreeOf[spine[i]] = ids[latest];
            arrival[spine[i]] = arrival[start] + perUm * along;
        }
        int firstJoin = 0;
        if (port) {
            int at = straightDrop(spine);
            firstJoin = at < 0 ? 1 : at + 2;
            if (at >= 0) forcedBuffer_ = spine[at];
        }
        for (size_t i = firstJoin; i < spine.size(); ++i)
            if (passable(spine[i])) joinable[spine[i]] = 1;

        // The other loads, the cheapest first. A join costs its wire and the stages
        // that the load then still lacks, so that loads of like need share one
        // branch and its chain of stages.
        const double padding = kPaddingWeight;
        std::vector<char> joined(leads.size(), 0);
        joined[latest] = 1;
        for (size_t left = leads.size() - 1; left > 0; --left) {
            int best = -1;
            double bestCost = std::numeric_limits<double>::infinity();
            std::vector<int> bestPath;
            for (size_t i = 0; i < leads.size(); ++i) {
                if (joined[i]) continue;
                Lead& lead = leads[i];
                double need = lead.balanced ? goal - lead.delay : std::numeric_limits<double>::infinity();
                std::vector<char> ends(count, 0);
                for (size_t n = 0; n < count; ++n) ends[n] = joinable[n];
                std::set<int> from = {lead.root};
                for (int pass = 0; pass < 2; ++pass) {
                    withOwnBlocked(from, [&] {
                        searchEnds(from, ends);
                        return 0;
                    });
                    bool reached = false;
                    for (size_t n = 0; n < count && !reached; ++n)
                        reached = ends[n] && distance[n] < std::numeric_limits<double>::infinity();
                    if (reached) break;
                    from = leadNodes(ids[i]);
                }
                int choice = -1;
                double choiceCost = std::numeric_limits<double>::infinity();
                for (size_t n = 0; n < count; ++n) {
                    if (!ends[n] || distance[n] == std::numeric_limits<double>::infinity()) continue;
                    double early = need - arrival[n] - perUm * (plain[n] + lead.length);
                    if (early < -kLateTolerance) continue;
                    double cost = distance[n] + (lead.balanced ? padding * early : 0.0);
                    if (cost < choiceCost) {
                        choiceCost = cost;
                        choice = static_cast<int>(n);
                    }
                }
                // Where every point is too late, the nearest
                if (choice < 0)
                    for (size_t n = 0; n < count; ++n)
                        if (ends[n] && distance[n] < choiceCost) {
                            choiceCost = distance[n];
                            choice = static_cast<int>(n);
                        }
                if (choice < 0 || choiceCost >= bestCost) continue;
                best = static_cast<int>(i);
                bestCost = choiceCost;
                bestPath.clear();
                for (int at = choice; at >= 0; at = previous2[at]) bestPath.push_back(at);
                std::reverse(bestPath.begin(), bestPath.end());
            }
            if (best < 0) {
                std::string name;
                for (size_t i = 0; i < leads.size(); ++i)
                    if (!joined[i]) name = leads[i].name;
                throw NoSolution("net " + netName + ": no free reserved-track path joins " + name + " to the rest of the tree");
            }

            // A load that would arrive early gets a run of stage sites next to
            // its join, so that loads of like need can join the branch below it.
            Lead& lead = leads[best];
            if (bestPath.front() != lead.root) rehang(lead, bestPath.front());
            int join = bestPath.back();
            double need = lead.balanced ? goal - lead.delay : arrival[join];
            double early = need - arrival[join] - perUm * (length(bestPath) + lead.length);
            std::vector<int> run;
            bool runAtJoin = false;
            if (lead.balanced && early > 0.5 * stage) {
                // Next to the join first, and where no run fits there, at
                // the load's own end of the branch
                int wanted = static_cast<int>(std::ceil(early / stage)) + engine_.rules.spareStages;
                for (int end : {join, lead.root}) {
                    int other = end == join ? lead.root : join;
                    const Node& towards = graph_.nodes[other];
                    std::vector<int> chain, drops, runLead;
                    bool found = withOwnBlocked({end}, [&] {
                        return dropRun({end}, wanted, 40.0, towards.x, towards.y, chain, drops, runLead);
                    });
                    if (!found) continue;
                    run = chain;
                    run.insert(run.end(), runLead.begin() + 1, runLead.end());
                    std::vector<int> before(run.size());
                    for (size_t i = 0; i < run.size(); ++i) {
                        before[i] = subtreeOf[run[i]];
                        subtreeOf[run[i]] = ids[best];
                    }
                    std::vector<int> path =
                        withOwnBlocked({run.front(), other}, [&] { return route({other}, {run.front()}, netIndex); });
                    if (path.size() < 2) {
                        for (size_t i = 0; i < run.size(); ++i) subtreeOf[run[i]] = before[i];
                        run.clear();
                        continue;
                    }
                    // The branch from the load's end to the join
                    runAtJoin = end == join;
                    if (runAtJoin) {
                        bestPath = path;
                        bestPath.insert(bestPath.end(), run.begin() + 1, run.end());
                    } else {
                        bestPath.assign(run.rbegin(), run.rend());
                        std::reverse(path.begin(), path.end());
                        bestPath.insert(bestPath.end(), path.begin() + 1, path.end());
                    }
                    log << "net " << netName << ": " << drops.size() << " stage sites "
                        << (end == join ? "below the join at " : "above ") << graph_.nodes[end].x << " "
                        << graph_.nodes[end].y << " for " << lead.name << "\n";
                    break;
                }
                if (run.empty()) log << "net " << netName << ": no run of stage sites for " << lead.name << "\n";
            }

            // The branch, its points open to the loads after it. Below a run of
            // stage sites the branch counts as padded to the load's need.
            std::set<int> inRun(run.begin() + (run.empty() ? 0 : 1), run.end());
            double total = length(bestPath), down = 0;
            for (size_t i = bestPath.size() - 1; i-- > 0;) {
                down += graph_.distanceAlong(bestPath[i], bestPath[i + 1]);
                parent[bestPath[i]] = bestPath[i + 1];
                subtreeOf[bestPath[i]] = ids[best];
                arrival[bestPath[i]] = !runAtJoin ? arrival[join] + perUm * down
                                                   : std::max(arrival[join] + perUm * down,
                                                              need - perUm * (total - down + lead.length));
                if (passable(bestPath[i]) && !inRun.count(bestPath[i])) joinable[bestPath[i]] = 1;
            }
            joined[best] = 1;
            log << "net " << netName << ": " << lead.name << " joins at " << graph_.nodes[join].x << " "
                << graph_.nodes[join].y << " over " << total << " um, " << early << " ps early at the first corner\n";
        }
        return goal;
    };

    // Loads of one kind, whose latency behind them differs by less than a
    // stage, share a tree grown from the middle of their drops, and that
    // tree joins the driver's as one load with the latency of its latest.
    // The padding between the kinds then lies in one chain above each
    // kind's tree instead of one on every branch.
    std::vector<size_t> order(leads.size());
    for (size_t i = 0; i < order.size(); ++i) order[i] = i;
    std::stable_sort(order.begin(), order.end(), [&](size_t a, size_t b) { return leads[a].delay < leads[b].delay; });
    std::vector<std::vector<size_t>> kinds;
    for (size_t i : order) {
        const Lead& lead = leads[i];
        bool same = grouped && !kinds.empty() && lead.balanced && leads[kinds.back().back()].balanced &&
                    lead.delay - leads[kinds.back().back()].delay < stage;
        if (!same) kinds.emplace_back();
        kinds.back().push_back(i);
    }
    std::vector<Lead> tops;
    std::vector<int> topIds;
    int label = static_cast<int>(leads.size()) + 1;
    for (auto& kind : kinds) {
        int middle = -1;
        if (kind.size() > 1) {
            double left = 1e18, right = -1e18, low = 1e18, high = -1e18;
            for (size_t i : kind) {
                const Node& root = graph_.nodes[leads[i].root];
                left = std::min(left, root.x);
                right = std::max(right, root.x);
                low = std::min(low, root.y);
                high = std::max(high, root.y);
            }
            double cx = 0.5 * (left + right), cy = 0.5 * (low + high), nearest = 1e18;
            for (size_t n = 0; n < count; ++n) {
                int node = static_cast<int>(n);
                if (owner[n] >= 0 || subtreeOf[n] >= 0 || !passable(node) || !inChannel(node)) continue;
                double d = std::fabs(graph_.nodes[n].x - cx) + std::fabs(graph_.nodes[n].y - cy);
                if (d < nearest) {
                    nearest = d;
                    middle = node;
                }
            }
        }
        if (middle < 0) {
            for (size_t i : kind) {
                tops.push_back(leads[i]);
                topIds.push_back(static_cast<int>(i));
            }
            continue;
        }
        std::vector<Lead> members;
        std::vector<int> ids;
        for (size_t i : kind) {
            members.push_back(leads[i]);
            ids.push_back(static_cast<int>(i));
        }
        // The route from the driver to the middle stays free while the kind's
        // tree grows, so that the middle keeps a way out towards the driver.
        std::vector<int> way =
            withOwnBlocked({driverStart, middle}, [&] { return route({driverStart}, {middle}, netIndex); });
        std::vector<int> kept;
        for (size_t i = 0; i + 1 < way.size(); ++i)
            if (owner[way[i]] < 0) {
                owner[way[i]] = netIndex;
                kept.push_back(way[i]);
            }
        subtreeOf[middle] = ids.front();
        log << "net " << netName << ": " << kind.size() << " loads of one kind grown from " << graph_.nodes[middle].x
            << " " << graph_.nodes[middle].y << "\n";
        Lead top;
        top.root = middle;
        top.delay = grow(middle, 0.0, members, ids, false);
        top.farthest = latestLoad_;
        for (int n : kept) owner[n] = -1;
        top.name = members.front().name + " and " + std::to_string(kind.size() - 1) + " more";
        for (size_t n = 0; n < count; ++n)
            if (subtreeOf[n] >= 0 && std::find(ids.begin(), ids.end(), subtreeOf[n]) != ids.end()) subtreeOf[n] = label;
        tops.push_back(top);
        topIds.push_back(label++);
    }
    grow(driverStart, driverArrival, tops, topIds, repeaterChain.empty());
    parent[driverNode] = -1;
}

}  // namespace dome
