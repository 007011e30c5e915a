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

// The latency-first tree of one net. The load with the most latency behind
// its fastest route from the driver sets the target, and that route is laid
// first. The other loads then join the tree one by one, the cheapest first,
// where their wire and the padding they still need cost least, and a load
// that arrives early gets a run of stage sites next to its join.
void Builder::growFromDriver(int netIndex, int driverNode, const std::vector<int>& repeaterChain,
                             std::vector<Lead>& leads, std::vector<int>& parent, std::vector<int>& subtreeOf,
                             std::ostream& log) {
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
    int start = driverNode;
    std::vector<double> arrival(count, 0.0);
    std::vector<char> joinable(count, 0);
    if (!repeaterChain.empty()) {
        for (size_t i = 1; i < repeaterChain.size(); ++i) parent[repeaterChain[i]] = repeaterChain[i - 1];
        for (int n : repeaterChain) subtreeOf[n] = 0;
        start = repeaterChain.back();
        arrival[start] = perUm * length(repeaterChain);
    }

    // Fastest route from the driver to every load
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
            std::set<int> nodes = leadNodes(static_cast<int>(i));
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

    // The latest load's route, with the port's repeater on its first
    // straight drop and no other load joining above it
    std::vector<int> spine = fastest[latest];
    latestLoad_ = leads[latest].root;
    double along = 0;
    for (size_t i = 0; i < spine.size(); ++i) {
        if (i > 0) {
            along += graph_.distanceAlong(spine[i - 1], spine[i]);
            parent[spine[i]] = spine[i - 1];
        }
        subtreeOf[spine[i]] = latest;
        arrival[spine[i]] = arrival[start] + perUm * along;
    }
    int firstJoin = 0;
    if (repeaterChain.empty()) {
        int at = straightDrop(spine);
        firstJoin = at < 0 ? 1 : at + 2;
        if (at >= 0) forcedBuffer_ = spine[at];
    } else {
        forcedBuffer_ = repeaterChain[repeaterChain.size() - 2];
    }
    for (size_t i = firstJoin; i < spine.size(); ++i)
        if (passable(spine[i])) joinable[spine[i]] = 1;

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
                from = leadNodes(static_cast<int>(i));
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
        if (lead.balanced && early > 0.5 * stage) {
            int wanted = static_cast<int>(std::ceil(early / stage)) + engine_.rules.spareStages;
            const Node& towards = graph_.nodes[lead.root];
            std::vector<int> chain, drops, runLead;
            bool found = withOwnBlocked({join}, [&] {
                return dropRun({join}, wanted, 40.0, towards.x, towards.y, chain, drops, runLead);
            });
            if (found) {
                run = chain;
                run.insert(run.end(), runLead.begin() + 1, runLead.end());
                std::vector<int> before(run.size());
                for (size_t i = 0; i < run.size(); ++i) {
                    before[i] = subtreeOf[run[i]];
                    subtreeOf[run[i]] = best;
                }
                std::vector<int> path =
                    withOwnBlocked({run.front(), lead.root}, [&] { return route({lead.root}, {run.front()}, netIndex); });
                if (path.size() >= 2) {
                    log << "net " << netName << ": " << drops.size() << " stage sites below " << graph_.nodes[join].x
                        << " " << graph_.nodes[join].y << " for " << lead.name << "\n";
                    bestPath = path;
                    bestPath.insert(bestPath.end(), run.begin() + 1, run.end());
                } else {
                    for (size_t i = 0; i < run.size(); ++i) subtreeOf[run[i]] = before[i];
                    run.clear();
                    log << "net " << netName << ": no route from " << lead.name << " to the stage sites by its join\n";
                }
            } else {
                log << "net " << netName << ": no run of stage sites near the join of " << lead.name << "\n";
            }
        }

        // The branch, its points open to the loads after it. Below a run of
        // stage sites the branch counts as padded to the load's need.
        std::set<int> inRun(run.begin() + (run.empty() ? 0 : 1), run.end());
        double total = length(bestPath), down = 0;
        for (size_t i = bestPath.size() - 1; i-- > 0;) {
            down += graph_.distanceAlong(bestPath[i], bestPath[i + 1]);
            parent[bestPath[i]] = bestPath[i + 1];
            subtreeOf[bestPath[i]] = best;
            arrival[bestPath[i]] = run.empty() ? arrival[join] + perUm * down
                                               : std::max(arrival[join] + perUm * down,
                                                          need - perUm * (total - down + lead.length));
            if (passable(bestPath[i]) && !inRun.count(bestPath[i])) joinable[bestPath[i]] = 1;
        }
        joined[best] = 1;
        log << "net " << netName << ": " << lead.name << " joins at " << graph_.nodes[join].x << " "
            << graph_.nodes[join].y << " over " << total << " um, " << early << " ps early at the first corner\n";
    }
    parent[driverNode] = -1;
}

}  // namespace dome
